// Sequencer: turns delayed arrivals into processed pairs, fetch points and store reads
//
// Every accepted pair comes back K clocks after its arrival. A pair marked as
// a trigger advances its deck's processing pointer and the fetch pointer that
// runs 48 places ahead, and a pair of line 0 processes the old field's last
// line, which ends early when the new lines are shorter. Raw store positions
// are worked out from the deck's write position less the pairs that arrived
// after the trigger pair, so they step over truncated pairs by themselves.
module doc_sequencer #(
    parameter int NUM_DIRECTIONS = 15
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         acc_valid,
    input  logic [1:0]   acc_deck,
    input  logic [1:0]   acc_code,
    input  logic [39:0]  lat_line_pairs,
    input  logic [31:0]  lat_line_groups,
    input  logic [35:0]  lat_field_lines,
    input  logic [3:0]   lat_enable,
    input  logic [35:0]  lat_fs_base,
    input  logic [3:0]   lat_parity,
    input  logic [3:0]   lat_prev_parity,
    input  logic [3:0]   lat_first,
    input  logic [3:0]   lat_field_bit,
    input  logic [39:0]  write_position,
    input  logic         rep_wr_valid,
    input  logic [1:0]   rep_wr_deck,
    output logic [9:0]   rep_wr_position,
    output logic         seq_valid,
    output logic [1:0]   seq_deck,
    output logic [9:0]   seq_x,
    output logic [8:0]   seq_line,
    output logic         fp_valid,
    output logic [1:0]   fp_deck,
    output logic [8:0]   fp_line,
    output logic [5:0]   fp_block,
    output logic         fp_field_bit,
    output logic         fp_enable,
    output logic         fp_prev_parity,
    output logic [9:0]   fp_line_pairs,
    output logic [8:0]   fp_field_lines,
    output logic [8:0]   fp_fs_base,
    output logic         evt_truncation,
    output logic         lead_read,
    output logic [1:0]   lead_deck,
    output logic [9:0]   lead_position,
    output logic [9:0]   above_position,
    output logic         center_read,
    output logic [1:0]   center_deck,
    output logic [9:0]   center_position,
    output logic         shift_valid,
    output logic [1:0]   shift_deck,
    output logic         shift_start,
    output logic         ctx_valid,
    output logic [1:0]   ctx_deck,
    output logic [9:0]   ctx_x,
    output logic [8:0]   ctx_line,
    output logic [9:0]   ctx_line_pairs,
    output logic         ctx_parity,
    output logic         ctx_first,
    output logic         ctx_last,
    output logic         ctx_above_ok,
    output logic         ctx_below_ok,
    output logic [15:1]  ctx_left_mask,
    output logic [14:1]  ctx_right_mask,
    output logic [3:0]   ctx_shift
);

    localparam int W = (NUM_DIRECTIONS + 1) / 2;
    localparam int K = 4 * ((3 * W + 1) / 2);
    localparam int HIST = K - 6;
    localparam int FETCH_AHEAD = 48;
    localparam int FLAG_AHEAD = 14;

    localparam logic [1:0] CODE_NONE  = 2'd0;
    localparam logic [1:0] CODE_START = 2'd3;

    // Positions are {group, slot} with three pairs to a group
    function automatic logic [9:0] position_add(input logic [9:0] position, input logic [7:0] groups, input logic [1:0] slots);
        logic [2:0] slot_sum;
        logic [7:0] group_sum;
        slot_sum  = {1'b0, position[1:0]} + {1'b0, slots};
        group_sum = position[9:2] + groups;
        if (slot_sum >= 3'd3) begin
            slot_sum  = slot_sum - 3'd3;
            group_sum = group_sum + 8'd1;
        end
        return {group_sum, slot_sum[1:0]};
    endfunction

    function automatic logic [9:0] position_sub(input logic [9:0] position, input logic [7:0] groups, input logic [1:0] slots);
        logic [2:0] slot_diff;
        logic [7:0] group_diff;
        slot_diff  = {1'b0, position[1:0]} - {1'b0, slots};
        group_diff = position[9:2] - groups;
        if (slot_diff[2]) begin
            slot_diff  = slot_diff + 3'd3;
            group_diff = group_diff - 8'd1;
        end
        return {group_diff, slot_diff[1:0]};
    endfunction

    // Arrival history, entry k holds the pair that was on cap_data k + 3 clocks ago
    logic [HIST-1:0] hist_valid;
    logic [1:0]      hist_code [HIST];
    logic [1:0]      hist_deck [K-8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_valid <= '0;
            for (int k = 0; k < HIST; k++) begin
                hist_code[k] <= CODE_NONE;
            end
        end else begin
            hist_valid <= {hist_valid[HIST-2:0], acc_valid};
            hist_code[0] <= acc_code;
            for (int k = 1; k < HIST; k++) begin
                hist_code[k] <= hist_code[k - 1];
            end
        end
    end

    // Each trigger keeps the deck it arrived with. Taken from the slot counter, the
    // deck of a trigger still in the history would change at a realignment.
    always_ff @(posedge clk) begin
        hist_deck[0] <= acc_deck;
        for (int k = 1; k < K - 8; k++) begin
            hist_deck[k] <= hist_deck[k - 1];
        end
    end

    // Deck banks: processing pointer, its field's settings and the fetch pointer
    typedef struct packed {
        logic       run;
        logic       on_last;
        logic [8:0] proc_line;
        logic [9:0] proc_x;
        logic [9:0] proc_pos;
        logic [9:0] proc_pairs;
        logic [7:0] proc_groups;
        logic [8:0] proc_lines;
        logic [8:0] proc_base;
        logic       proc_enable;
        logic       proc_prev_parity;
        logic       proc_field_bit;
        logic       proc_parity;
        logic       proc_first;
        logic [8:0] lead_line;
        logic [9:0] lead_x;
        logic       lead_ahead;
    } deck_state_t;

    deck_state_t bank [4];
    deck_state_t updated;

    // Stage 0: trigger and bank read, six clocks before the trigger
    logic [1:0]  s0_deck;
    logic [1:0]  s0_code;
    deck_state_t s0;

    assign s0_deck = hist_deck[K - 9];
    assign s0_code = hist_code[K - 9];
    assign s0      = s0_deck[1] ? (s0_deck[0] ? bank[3] : bank[2]) : (s0_deck[0] ? bank[1] : bank[0]);

    // Pairs that reach the write position after the trigger pair, counted for stage 2
    logic [3:0] after_count;

    always_comb begin
        after_count = {3'd0, acc_valid};
        for (int j = 1; j <= K / 4 - 3; j++) begin
            after_count = after_count + {3'd0, hist_valid[4 * j - 1]};
        end
    end

    // Fetch pointer tests for a starting field and for the held pointer
    logic [9:0] s0_new_pairs;
    logic [8:0] s0_new_lines;
    logic       s0_new_field;
    logic       s0_long_line;
    logic [8:0] s0_start_line;
    logic [9:0] s0_start_x;
    logic       s0_start_last;
    logic [9:0] s0_held_pairs;
    logic [8:0] s0_held_lines;
    logic       s0_held_last;

    assign s0_new_pairs  = lat_line_pairs[10*s0_deck +: 10];
    assign s0_new_lines  = lat_field_lines[9*s0_deck +: 9];
    assign s0_new_field  = (s0_code != CODE_NONE) & ~s0_code[1] & (~s0.run | s0.on_last);
    assign s0_long_line  = s0_new_pairs > 10'(FETCH_AHEAD);
    assign s0_start_line = s0_long_line ? 9'd0 : 9'd1;
    assign s0_start_x    = s0_long_line ? 10'(FETCH_AHEAD) : 10'd0;
    assign s0_start_last = (s0_start_line == s0_new_lines - 9'd1);
    assign s0_held_pairs = s0.lead_ahead ? s0_new_pairs : s0.proc_pairs;
    assign s0_held_lines = s0.lead_ahead ? s0_new_lines : s0.proc_lines;
    assign s0_held_last  = (s0.lead_line == s0_held_lines - 9'd1);

    logic        processed;
    logic        new_field;
    logic        new_field_settings;
    logic        new_field_lines;
    logic        new_field_lead;
    logic        new_field_fetch;
    logic        new_field_fold;
    logic        from_top;
    logic        from_start;
    logic [1:0]  s1_deck;
    logic [3:0]  s1_after;
    deck_state_t s1;
    logic [9:0]  new_pairs;
    logic [7:0]  new_groups;
    logic [8:0]  new_lines;
    logic [8:0]  new_base;
    logic        new_enable;
    logic        new_parity;
    logic        new_prev_parity;
    logic        new_first;
    logic        new_field_bit;
    logic        new_long_line;
    logic [9:0]  held_pairs;
    logic [8:0]  held_lines;
    logic        start_fold;
    logic        start_wrap;
    logic        held_fold;
    logic        held_wrap;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            processed <= 1'b0;
            new_field <= 1'b0;
        end else begin
            processed <= (s0_code != CODE_NONE) & (s0.run | ~s0_code[1]);
            new_field <= s0_new_field;
        end
    end

    // Copies of new_field, one for each group of selects in stage 1. Every block
    // that loads new_field or a copy is marked keep, because synthesis would
    // otherwise merge the copies back into one register.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_field_settings <= 1'b0;
        end else begin
            new_field_settings <= s0_new_field;
        end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_field_lines <= 1'b0;
        end else begin
            new_field_lines <= s0_new_field;
        end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_field_lead <= 1'b0;
        end else begin
            new_field_lead <= s0_new_field;
        end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_field_fetch <= 1'b0;
        end else begin
            new_field_fetch <= s0_new_field;
        end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_field_fold <= 1'b0;
        end else begin
            new_field_fold <= s0_new_field;
        end
    end

    always_ff @(posedge clk) begin
        from_top        <= s0_code[1];
        from_start      <= (s0_code == CODE_START);
        s1_deck         <= s0_deck;
        s1_after        <= after_count;
        s1              <= s0;
        new_pairs       <= s0_new_pairs;
        new_groups      <= lat_line_groups[8*s0_deck +: 8];
        new_lines       <= s0_new_lines;
        new_base        <= lat_fs_base[9*s0_deck +: 9];
        new_enable      <= lat_enable[s0_deck];
        new_parity      <= lat_parity[s0_deck];
        new_prev_parity <= lat_prev_parity[s0_deck];
        new_first       <= lat_first[s0_deck];
        new_field_bit   <= lat_field_bit[s0_deck];
        new_long_line   <= s0_long_line;
        held_pairs      <= s0_held_pairs;
        held_lines      <= s0_held_lines;
        start_fold      <= s0_start_last & (s0_start_x == s0_new_pairs);
        start_wrap      <= ~s0_start_last & (s0_start_x + 10'd1 == s0_new_pairs);
        held_fold       <= ~s0.lead_ahead & s0_held_last & ((s0.lead_x == s0_held_pairs) | (s0.lead_x == s0_new_pairs));
        held_wrap       <= ~s0_held_last & (s0.lead_x + 10'd1 == s0_held_pairs);
    end

    // Stage 1: processing pointer
    logic [9:0] pairs;
    logic [7:0] groups;
    logic [8:0] lines;
    logic [8:0] base;
    logic       enable;
    logic       prev_parity;
    logic       field_bit;
    logic       parity;
    logic       first;
    logic [8:0] line;
    logic [9:0] x;
    logic [9:0] x_next;
    logic [9:0] x_plus;
    logic [8:0] line_next;
    logic [8:0] line_plus;
    logic       restart;
    logic       line_wrap;
    logic       last;
    logic       truncate;
    logic       shorter;

    assign pairs       = new_field_settings ? new_pairs : s1.proc_pairs;
    assign groups      = new_field_settings ? new_groups : s1.proc_groups;
    assign parity      = new_field_settings ? new_parity : s1.proc_parity;
    assign first       = new_field_settings ? new_first : s1.proc_first;
    assign lines       = new_field_lines ? new_lines : s1.proc_lines;
    assign base        = new_field_lines ? new_base : s1.proc_base;
    assign enable      = new_field_lines ? new_enable : s1.proc_enable;
    assign prev_parity = new_field_lines ? new_prev_parity : s1.proc_prev_parity;
    assign field_bit   = new_field_lines ? new_field_bit : s1.proc_field_bit;
    assign line        = new_field ? 9'd0 : s1.proc_line;
    assign x           = restart ? 10'd0 : s1.proc_x;

    // The increments and compares work on the stored pointer side by side, and
    // the restart at pair 0 is selected last, to keep two carry chains apart
    assign restart   = new_field | from_start;
    assign x_plus    = s1.proc_x + 10'd1;
    assign line_plus = s1.proc_line + 9'd1;
    assign x_next    = restart ? 10'd1 : x_plus;
    assign line_next = new_field ? 9'd1 : line_plus;

    // On a last line the new field's length ends the line when it is shorter
    assign shorter   = from_top & (new_pairs < s1.proc_pairs);
    assign line_wrap = ~restart & (x_plus == s1.proc_pairs);
    assign last      = line_wrap | (from_top & ~restart & (x_plus == new_pairs));
    assign truncate  = processed & shorter & ~restart & (x_plus == new_pairs);

    // Fetch pointer, realigned to 48 places ahead whenever a field starts processing.
    // It does not wrap on a field's last line. Where it is used at the line's
    // end, or at the new field's shorter length, it is folded into pair 0 of the
    // next field, because the new length may arrive only after the pointer has
    // passed it. Ahead of the processing field it takes the capture's settings.
    logic [8:0] lead_line;
    logic [9:0] lead_x;
    logic       lead_ahead;
    logic [9:0] lead_pairs;
    logic [8:0] lead_lines;
    logic       lead_fold;
    logic [8:0] fetch_line;
    logic [9:0] fetch_x;
    logic       fetch_ahead;
    logic [9:0] fetch_pairs;
    logic [8:0] fetch_lines;
    logic [9:0] fetch_x_next;
    logic       fetch_wrap;

    always_comb begin
        if (new_field_lead) begin
            lead_line = new_long_line ? 9'd0 : 9'd1;
            lead_x    = new_long_line ? 10'(FETCH_AHEAD) : 10'd0;
        end else begin
            lead_line = s1.lead_line;
            lead_x    = s1.lead_x;
        end
    end

    // The fold and wrap tests were made in stage 0 for a starting field and for
    // the held pointer, so new_field only selects between them here. A fold
    // needs the last line and a wrap needs any other line, so they never meet.
    assign lead_ahead = ~new_field_fold & s1.lead_ahead;
    assign lead_fold  = new_field_fold ? start_fold : held_fold;
    assign fetch_wrap = new_field_fold ? start_wrap : held_wrap;
    assign lead_pairs = new_field_fetch ? new_pairs : held_pairs;
    assign lead_lines = new_field_fetch ? new_lines : held_lines;

    always_comb begin
        if (lead_fold) begin
            fetch_line   = 9'd0;
            fetch_x      = 10'd0;
            fetch_ahead  = 1'b1;
            fetch_pairs  = new_pairs;
            fetch_lines  = new_lines;
            fetch_x_next = 10'd1;
        end else begin
            fetch_line   = lead_line;
            fetch_x      = lead_x;
            fetch_ahead  = lead_ahead;
            fetch_pairs  = lead_pairs;
            fetch_lines  = lead_lines;
            fetch_x_next = lead_x + 10'd1;
        end
    end

    // Next state of the trigger's deck
    always_comb begin
        updated                  = s1;
        updated.run              = 1'b1;
        updated.on_last          = from_top;
        updated.proc_pos         = position_add(s1.proc_pos, 8'd0, 2'd1);
        updated.proc_pairs       = pairs;
        updated.proc_groups      = groups;
        updated.proc_lines       = lines;
        updated.proc_base        = base;
        updated.proc_enable      = enable;
        updated.proc_prev_parity = prev_parity;
        updated.proc_field_bit   = field_bit;
        updated.proc_parity      = parity;
        updated.proc_first       = first;
        updated.lead_ahead       = fetch_ahead;
        if (line_wrap) begin
            updated.proc_x    = 10'd0;
            updated.proc_line = line_next;
        end else begin
            updated.proc_x    = x_next;
            updated.proc_line = line;
        end
        if (fetch_wrap) begin
            updated.lead_line = fetch_line + 9'd1;
            updated.lead_x    = 10'd0;
        end else begin
            updated.lead_line = fetch_line;
            updated.lead_x    = fetch_x_next;
        end
    end

    // Bank update
    for (genvar d = 0; d < 4; d++) begin : g_deck
        logic        bank_clk;
        logic        bank_enable;
        deck_state_t state;

        assign bank_enable = processed & (s1_deck == d);

        doc_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_enable),
            .test_enable (test_mode),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                state <= '0;
            end else begin
                state <= updated;
            end
        end

        assign bank[d] = state;
    end

    // Repaired pairs come back in processing order, so each deck's store is written in sequence
    logic [9:0] repaired_position [4];

    for (genvar d = 0; d < 4; d++) begin : g_repaired
        logic       counter_clk;
        logic       counter_enable;
        logic [9:0] counter;

        assign counter_enable = rep_wr_valid & (rep_wr_deck == d);

        doc_clock_gate u_gate (
            .clk         (clk),
            .enable      (counter_enable),
            .test_enable (test_mode),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                counter <= 10'd0;
            end else begin
                counter <= position_add(counter, 8'd0, 2'd1);
            end
        end

        assign repaired_position[d] = counter;
    end

    assign rep_wr_position = repaired_position[rep_wr_deck];

    // Sequence notice and fetch point, four clocks before the trigger
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_valid      <= 1'b0;
            fp_valid       <= 1'b0;
            evt_truncation <= 1'b0;
        end else begin
            seq_valid      <= processed;
            fp_valid       <= processed & (fetch_x[3:0] == 4'd0);
            evt_truncation <= truncate;
        end
    end

    always_ff @(posedge clk) begin
        seq_deck       <= s1_deck;
        seq_x          <= x;
        seq_line       <= line;
        fp_deck        <= s1_deck;
        fp_line        <= fetch_line;
        fp_block       <= fetch_x[9:4];
        fp_field_bit   <= fetch_ahead ? new_field_bit : field_bit;
        fp_enable      <= fetch_ahead ? new_enable : enable;
        fp_prev_parity <= fetch_ahead ? new_prev_parity : prev_parity;
        fp_line_pairs  <= fetch_pairs;
        fp_field_lines <= fetch_lines;
        fp_fs_base     <= fetch_ahead ? new_base : base;
    end

    // Stage 2 bundle
    logic       s2_start;
    logic [9:0] s2_pairs;
    logic [7:0] s2_groups;
    logic       s2_parity;
    logic       s2_first;
    logic       s2_last;
    logic       s2_below_ok;
    logic [9:0] s2_pos;
    logic [3:0] s2_after;

    always_ff @(posedge clk) begin
        s2_start       <= new_field;
        s2_pairs       <= pairs;
        s2_groups      <= groups;
        s2_parity      <= parity;
        s2_first       <= first;
        s2_last        <= last;
        s2_below_ok    <= ~from_top;
        s2_pos         <= s1.proc_pos;
        s2_after       <= s1_after;
    end

    // Stage 2: store positions of the centre pair and the above lead
    logic [9:0] newest;
    logic [3:0] behind;
    logic [9:0] trigger_position;
    logic [9:0] center_next;
    logic [9:0] above_next;
    logic [9:0] above_offset;

    assign newest           = write_position[10*seq_deck +: 10];
    assign behind           = s2_after + 4'd1;
    assign trigger_position = position_sub(newest, {5'd0, 3'(behind / 4'd3)}, 2'(behind % 4'd3));
    assign above_offset     = position_add(s2_pos, 8'(W / 3), 2'(W % 3));
    assign center_next      = {trigger_position[9:2] - s2_groups, trigger_position[1:0]};
    assign above_next       = {above_offset[9:2] - s2_groups, above_offset[1:0]};

    // Bundle pipeline to one clock after the trigger
    logic       s3_valid;
    logic       s4_valid;
    logic       s5_valid;
    logic       s6_valid;
    logic [1:0] s3_deck;
    logic [1:0] s4_deck;
    logic [1:0] s5_deck;
    logic [1:0] s6_deck;
    logic [9:0] s3_center;
    logic [9:0] s4_center;

    typedef struct packed {
        logic       start;
        logic [9:0] x;
        logic [8:0] line;
        logic [9:0] pairs;
        logic       parity;
        logic       first;
        logic       last;
        logic       below_ok;
    } context_t;

    context_t s3_context;
    context_t s4_context;
    context_t s5_context;
    context_t s6_context;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid  <= 1'b0;
            s4_valid  <= 1'b0;
            s5_valid  <= 1'b0;
            s6_valid  <= 1'b0;
            ctx_valid <= 1'b0;
        end else begin
            s3_valid  <= seq_valid;
            s4_valid  <= s3_valid;
            s5_valid  <= s4_valid;
            s6_valid  <= s5_valid;
            ctx_valid <= s6_valid;
        end
    end

    always_ff @(posedge clk) begin
        s3_deck         <= seq_deck;
        s4_deck         <= s3_deck;
        s5_deck         <= s4_deck;
        s6_deck         <= s5_deck;
        above_position  <= above_next;
        s3_center       <= center_next;
        s4_center       <= s3_center;
        center_position <= s4_center;
        s3_context      <= '{s2_start, seq_x, seq_line, s2_pairs, s2_parity, s2_first, s2_last, s2_below_ok};
        s4_context      <= s3_context;
        s5_context      <= s4_context;
        s6_context      <= s5_context;
    end

    // Store reads. The flag and above leads are requested three clocks before the
    // trigger and the centre pair one clock before, so that each read lands in
    // the clock where the window takes it. The flag lead is 14 pairs after the
    // centre pair in the raw store.
    assign lead_position = position_add(s3_center, 8'(FLAG_AHEAD / 3), 2'(FLAG_AHEAD % 3));
    assign lead_read     = s3_valid;
    assign lead_deck     = s3_deck;
    assign center_read   = s5_valid;
    assign center_deck   = s5_deck;
    assign shift_valid   = s6_valid;
    assign shift_deck    = s6_deck;
    assign shift_start   = s6_context.start;

    // Stage 6: line-end masks and the below window offset
    logic [9:0] remaining;
    logic [3:0] before_count;

    assign remaining = s6_context.pairs - 10'd1 - s6_context.x;

    always_comb begin
        before_count = 4'd0;
        for (int j = 1; j <= K / 4 - 1; j++) begin
            before_count = before_count + {3'd0, hist_valid[4 * j - 3]};
        end
    end

    always_ff @(posedge clk) begin
        ctx_deck       <= s6_deck;
        ctx_x          <= s6_context.x;
        ctx_line       <= s6_context.line;
        ctx_line_pairs <= s6_context.pairs;
        ctx_parity     <= s6_context.parity;
        ctx_first      <= s6_context.first;
        ctx_last       <= s6_context.last;
        ctx_above_ok   <= (s6_context.line != 9'd0);
        ctx_below_ok   <= s6_context.below_ok;
        ctx_shift      <= before_count;
        for (int o = 1; o <= 15; o++) begin
            ctx_left_mask[o] <= (s6_context.x < 10'(o));
        end
        for (int o = 1; o <= 14; o++) begin
            ctx_right_mask[o] <= (remaining < 10'(o));
        end
    end

endmodule
