// Capture: input registers, slot counter, field starts and the per-deck arrival state
//
// Each pair is checked against the free-running slot counter and, once its
// deck has seen a field start, counted into lines and pairs, given its place
// in the deck's raw store and marked as the trigger of the pair above it.
// Geometry, prev_enable and FS_BASE are latched per deck with its field start.
module doc_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         cap_valid,
    input  logic [23:0]  cap_data,
    input  logic [9:0]   cfg_line_pairs,
    input  logic [8:0]   cfg_field_lines,
    input  logic         cfg_prev_enable,
    input  logic [8:0]   cfg_fs_base,
    output logic         arrive_valid,
    output logic [1:0]   arrive_deck,
    output logic [19:0]  arrive_pair,
    output logic         acc_valid,
    output logic [1:0]   acc_deck,
    output logic [1:0]   acc_code,
    output logic [7:0]   acc_group,
    output logic [1:0]   acc_slot,
    output logic [20:0]  acc_pair,
    output logic [39:0]  lat_line_pairs,
    output logic [31:0]  lat_line_groups,
    output logic [35:0]  lat_field_lines,
    output logic [3:0]   lat_enable,
    output logic [35:0]  lat_fs_base,
    output logic [3:0]   lat_parity,
    output logic [3:0]   lat_prev_parity,
    output logic [3:0]   lat_first,
    output logic [3:0]   lat_field_bit,
    output logic [55:0]  lat_prefill,
    output logic [39:0]  write_position,
    output logic         field_started,
    output logic         evt_deck_error,
    output logic         evt_cadence_error
);

    localparam logic [1:0] CODE_NONE   = 2'd0;
    localparam logic [1:0] CODE_BELOW  = 2'd1;
    localparam logic [1:0] CODE_TOP    = 2'd2;
    localparam logic [1:0] CODE_START  = 2'd3;

    // Input registers
    logic        in_valid;
    logic [23:0] in_data;
    logic [3:0]  in_deck_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= cap_valid;
        end
    end

    // A one-hot copy of the deck selects the deck bank and its clock gate
    // without a decoder on the way.
    always_ff @(posedge clk) begin
        in_data <= cap_data;
        for (int d = 0; d < 4; d++) begin
            in_deck_select[d] <= cap_data[21:20] == 2'(d);
        end
    end

    logic       in_sof;
    logic       in_rf;
    logic [1:0] in_deck;

    assign in_sof  = in_data[23];
    assign in_rf   = in_data[22];
    assign in_deck = in_data[21:20];

    // Settings copies. L * 683 / 2048 gives L / 3 exactly for every multiple of
    // three up to 720, so the line length in groups needs no divider. The product
    // is formed from the register itself, so that the groups change in the same
    // clock as the pairs and lines, the first clock after a core reset included.
    logic [9:0]  cfg_pairs_q;
    logic [7:0]  cfg_groups_q;
    logic [8:0]  cfg_lines_q;
    logic        cfg_prev_enable_q;
    logic [8:0]  cfg_fs_base_q;
    logic [20:0] groups_product;

    assign groups_product = cfg_line_pairs * 11'd683;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pairs_q       <= 10'd0;
            cfg_groups_q      <= 8'd0;
            cfg_lines_q       <= 9'd0;
            cfg_prev_enable_q <= 1'b0;
            cfg_fs_base_q     <= 9'd0;
        end else begin
            cfg_pairs_q       <= cfg_line_pairs;
            cfg_groups_q      <= groups_product[18:11];
            cfg_lines_q       <= cfg_field_lines;
            cfg_prev_enable_q <= cfg_prev_enable;
            cfg_fs_base_q     <= cfg_fs_base;
        end
    end

    // Per-deck state
    typedef struct packed {
        logic        started;
        logic        after_start;
        logic [8:0]  next_line;
        logic [9:0]  next_x;
        logic [9:0]  line_left;
        logic [9:0]  field_pairs;
        logic [7:0]  field_groups;
        logic [8:0]  field_lines;
        logic        prev_enable;
        logic [8:0]  fs_base;
        logic        parity;
        logic        prev_parity;
        logic        first;
        logic        field_bit;
        logic [9:0]  prev_pairs;
        logic [13:0] prefill;
        logic [7:0]  write_group;
        logic [1:0]  write_slot;
    } deck_state_t;

    deck_state_t bank [4];
    deck_state_t current;
    deck_state_t updated;

    always_comb begin
        current = '0;
        for (int d = 0; d < 4; d++) begin
            current = current | (bank[d] & {$bits(deck_state_t){in_deck_select[d]}});
        end
    end

    // Slot check and field start
    logic [1:0] slot;
    logic       deck_match;
    logic       field_start;
    logic       realign;
    logic       accept;

    assign deck_match  = (in_deck == slot);
    assign field_start = in_valid & in_sof & ~current.after_start;
    assign realign     = field_start & ~deck_match;
    assign accept      = in_valid & (deck_match | field_start) & (current.started | field_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 2'd0;
        end else if (realign) begin
            slot <= in_deck + 2'd1;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // Position of the pair in its field. Lines hold at least 48 pairs, so a field
    // start pair never ends its line. The counters are worked out side by side and
    // selected late, to keep them off the deck select.
    logic [9:0] pair_x;
    logic       line_end;
    logic       second_sof;
    logic [9:0] x_plus;
    logic [8:0] line_plus;
    logic [9:0] left_minus;
    logic [9:0] line_left;

    assign pair_x     = field_start ? 10'd0 : current.next_x;
    assign line_end   = ~field_start & (current.line_left == 10'd0);
    assign second_sof = in_sof & current.after_start;
    assign x_plus     = current.next_x + 10'd1;
    assign line_plus  = current.next_line + 9'd1;
    assign left_minus = current.line_left - 10'd1;

    always_comb begin
        if (field_start) begin
            line_left = cfg_pairs_q - 10'd2;
        end else if (line_end) begin
            line_left = current.field_pairs - 10'd1;
        end else begin
            line_left = left_minus;
        end
    end

    // Trigger code: a pair of line 0 triggers the old field's last line while it has a pair above
    logic       on_top;
    logic [1:0] pair_code;

    assign on_top = field_start | (current.next_line == 9'd0);

    always_comb begin
        if (field_start) begin
            pair_code = (current.field_pairs == 10'd0) ? CODE_NONE : CODE_START;
        end else if (current.next_line != 9'd0) begin
            pair_code = CODE_BELOW;
        end else if (current.next_x >= current.prev_pairs) begin
            pair_code = CODE_NONE;
        end else begin
            pair_code = CODE_TOP;
        end
    end

    // Raw store position; a field start begins a new group
    logic [7:0] place_group;
    logic [1:0] place_slot;
    logic [7:0] after_group;
    logic [1:0] after_slot;
    logic [7:0] group_plus;
    logic       group_skip;

    assign group_plus = current.write_group + 8'd1;
    assign group_skip = field_start & (current.write_slot != 2'd0);

    always_comb begin
        if (group_skip) begin
            place_group = group_plus;
            place_slot  = 2'd0;
            after_group = group_plus;
            after_slot  = 2'd1;
        end else begin
            place_group = current.write_group;
            place_slot  = current.write_slot;
            if (current.write_slot == 2'd2) begin
                after_group = group_plus;
                after_slot  = 2'd0;
            end else begin
                after_group = current.write_group;
                after_slot  = current.write_slot + 2'd1;
            end
        end
    end

    // Flags of pairs 0 to 13 of line 0
    logic [13:0] prefill;

    always_comb begin
        prefill = current.prefill;
        for (int i = 0; i < 14; i++) begin
            if (on_top && pair_x == 10'(i)) begin
                prefill[i] = in_rf;
            end
        end
    end

    // Next state of the pair's deck
    always_comb begin
        updated             = current;
        updated.after_start = field_start;
        updated.write_group = after_group;
        updated.write_slot  = after_slot;
        updated.line_left   = line_left;

        if (field_start) begin
            updated.next_x    = 10'd1;
            updated.next_line = 9'd0;
        end else if (line_end) begin
            updated.next_x    = 10'd0;
            updated.next_line = line_plus;
        end else begin
            updated.next_x    = x_plus;
            updated.next_line = current.next_line;
        end

        updated.prefill = prefill;

        if (field_start) begin
            updated.started      = 1'b1;
            updated.first        = ~current.started;
            updated.field_bit    = ~current.field_bit;
            updated.field_pairs  = cfg_pairs_q;
            updated.field_groups = cfg_groups_q;
            updated.field_lines  = cfg_lines_q;
            updated.prev_enable  = cfg_prev_enable_q;
            updated.fs_base      = cfg_fs_base_q;
            updated.prev_pairs   = current.field_pairs;
            updated.prev_parity  = current.parity;
            updated.parity       = 1'b0;
        end else if (second_sof) begin
            updated.parity = 1'b1;
        end
    end

    // Deck banks
    for (genvar d = 0; d < 4; d++) begin : g_deck
        logic        bank_clk;
        logic        bank_enable;
        deck_state_t state;

        assign bank_enable = accept & in_deck_select[d];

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

        assign lat_line_pairs[10*d +: 10] = state.field_pairs;
        assign lat_line_groups[8*d +: 8]  = state.field_groups;
        assign lat_field_lines[9*d +: 9]  = state.field_lines;
        assign lat_enable[d]              = state.prev_enable & ~state.first;
        assign lat_fs_base[9*d +: 9]      = state.fs_base;
        assign lat_parity[d]              = state.parity;
        assign lat_prev_parity[d]         = state.prev_parity;
        assign lat_first[d]               = state.first;
        assign lat_field_bit[d]           = state.field_bit;
        assign lat_prefill[14*d +: 14]    = state.prefill;
        assign write_position[10*d +: 10] = {state.write_group, state.write_slot};
    end

    // Empty slots since each deck's last pair, one ring entry per slot
    logic [1:0] gap_ring [4];
    logic       gap_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                gap_ring[i] <= 2'd0;
            end
        end else begin
            for (int i = 0; i < 3; i++) begin
                gap_ring[i] <= gap_ring[i + 1];
            end
            if (accept) begin
                gap_ring[3] <= 2'd0;
            end else if (gap_ring[0] != 2'd2) begin
                gap_ring[3] <= gap_ring[0] + 2'd1;
            end else begin
                gap_ring[3] <= 2'd2;
            end
        end
    end

    assign gap_error = accept & ~field_start & (pair_x != 10'd0) & (gap_ring[0] == 2'd2);

    // Arrival for the below window
    assign arrive_valid = accept;
    assign arrive_deck  = in_deck;
    assign arrive_pair  = in_data[19:0];

    // A deck's field start since the core reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_started <= 1'b0;
        end else if (field_start) begin
            field_started <= 1'b1;
        end
    end

    // Registered arrival for the raw store and the sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid         <= 1'b0;
            acc_code          <= CODE_NONE;
            evt_deck_error    <= 1'b0;
            evt_cadence_error <= 1'b0;
        end else begin
            acc_valid         <= accept;
            acc_code          <= accept ? pair_code : CODE_NONE;
            evt_deck_error    <= in_valid & ~deck_match;
            evt_cadence_error <= gap_error;
        end
    end

    always_ff @(posedge clk) begin
        acc_deck  <= in_deck;
        acc_group <= place_group;
        acc_slot  <= place_slot;
        acc_pair  <= {in_rf, in_data[19:0]};
    end

endmodule
