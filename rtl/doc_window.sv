// Windows around the processed pair and the registered pixel bundle
//
// The below window is cut from the deck's last arrivals at an offset that
// counts the pairs that came after the trigger pair. The above and flag
// windows slide by one pair per processed pair, fed by the repaired store and
// the raw store's flag lead. The line-end rule then replaces positions past
// either end of the line, and windows of unavailable lines are forced to zero.
module doc_window #(
    parameter int NUM_DIRECTIONS = 15
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         arrive_valid,
    input  logic [1:0]   arrive_deck,
    input  logic [19:0]  arrive_pair,
    input  logic [55:0]  lat_prefill,
    input  logic         shift_valid,
    input  logic [1:0]   shift_deck,
    input  logic         shift_start,
    input  logic         ctx_valid,
    input  logic [1:0]   ctx_deck,
    input  logic [9:0]   ctx_x,
    input  logic [8:0]   ctx_line,
    input  logic [9:0]   ctx_line_pairs,
    input  logic         ctx_parity,
    input  logic         ctx_first,
    input  logic         ctx_last,
    input  logic         ctx_above_ok,
    input  logic         ctx_below_ok,
    input  logic [15:1]  ctx_left_mask,
    input  logic [14:1]  ctx_right_mask,
    input  logic [3:0]   ctx_shift,
    input  logic [3:0]   flag_rf,
    input  logic [79:0]  above_pair,
    input  logic [79:0]  center_pair,
    output logic         pix_valid,
    output logic [1:0]   pix_deck,
    output logic [9:0]   pix_x,
    output logic [8:0]   pix_line,
    output logic [9:0]   pix_line_pairs,
    output logic         pix_parity,
    output logic         pix_first_field,
    output logic         pix_last_pair,
    output logic         pix_above_ok,
    output logic         pix_below_ok,
    output logic [19:0]  pix_center,
    output logic [(NUM_DIRECTIONS+2)*20-1:0] pix_above,
    output logic [(NUM_DIRECTIONS+2)*20-1:0] pix_below,
    output logic [29:0]  pix_rf
);

    localparam int W = (NUM_DIRECTIONS + 1) / 2;
    localparam int K = 4 * ((3 * W + 1) / 2);
    localparam int SPAN = 2 * W + 1;
    localparam int DEPTH = K / 4 + W + 1;
    localparam int EXTENT = DEPTH + W;

    // Per-deck arrival registers (newest first), above windows and flag windows
    logic [DEPTH*20-1:0] arrival [4];
    logic [SPAN*20-1:0]  above [4];
    logic [29:0] flags [4];

    for (genvar d = 0; d < 4; d++) begin : g_deck
        logic        arrival_clk;
        logic        window_clk;
        logic        arrival_enable;
        logic        window_enable;
        logic [DEPTH*20-1:0] arrival_bank;
        logic [SPAN*20-1:0]  above_bank;
        logic [29:0] flag_bank;

        assign arrival_enable = arrive_valid & (arrive_deck == d);
        assign window_enable  = shift_valid & (shift_deck == d);

        doc_clock_gate u_arrival_gate (
            .clk         (clk),
            .enable      (arrival_enable),
            .test_enable (test_mode),
            .gated_clk   (arrival_clk)
        );

        doc_clock_gate u_window_gate (
            .clk         (clk),
            .enable      (window_enable),
            .test_enable (test_mode),
            .gated_clk   (window_clk)
        );

        always_ff @(posedge arrival_clk) begin
            arrival_bank <= {arrival_bank[(DEPTH-1)*20-1:0], arrive_pair};
        end

        always_ff @(posedge window_clk) begin
            above_bank <= {above_pair[20*d +: 20], above_bank[SPAN*20-1:20]};
        end

        // Line 0 of a field takes its leading flags from the capture, because the
        // flag lead was still reading the old field's last line
        always_ff @(posedge window_clk) begin
            if (shift_start) begin
                flag_bank <= {flag_rf[d], lat_prefill[14*d +: 14], 15'd0};
            end else begin
                flag_bank <= {flag_rf[d], flag_bank[29:1]};
            end
        end

        assign arrival[d] = arrival_bank;
        assign above[d]   = above_bank;
        assign flags[d]   = flag_bank;
    end

    // Context, two clocks after the trigger
    logic        stage_valid;
    logic [9:0]  stage_x;
    logic [8:0]  stage_line;
    logic [9:0]  stage_pairs;
    logic        stage_parity;
    logic        stage_first;
    logic        stage_last;
    logic        stage_above_ok;
    logic        stage_below_ok;
    logic [15:1] stage_left;
    logic [14:1] stage_right;
    logic [3:0]  next_shift;

    assign next_shift = ctx_shift + {3'd0, arrive_valid};  // pair in the trigger's own slot

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= ctx_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_x        <= ctx_x;
        stage_line     <= ctx_line;
        stage_pairs    <= ctx_line_pairs;
        stage_parity   <= ctx_parity;
        stage_first    <= ctx_first;
        stage_last     <= ctx_last;
        stage_above_ok <= ctx_above_ok;
        stage_below_ok <= ctx_below_ok;
        stage_left     <= ctx_left_mask;
        stage_right    <= ctx_right_mask;
    end

    // Deck selection
    // Every 20-bit lane has its own copy of the deck select, and every lane
    // of each shift level its own copy of that level's shift bit. A single
    // select register here drove about 800 muxes through a 4.8 ns buffer
    // tree. The copies are kept apart in synthesis, which would merge them.
    logic [DEPTH*20-1:0] arrival_deck;
    logic [SPAN*20-1:0]  above_deck;
    logic [29:0]         flag_deck;
    logic [19:0]         center_deck;

    for (genvar p = 0; p < DEPTH; p++) begin : g_arrival_lane
        logic [1:0] deck;

        (* keep *) always_ff @(posedge clk) begin
            deck <= ctx_deck;
        end

        assign arrival_deck[20*p +: 20] = deck[1] ? (deck[0] ? arrival[3][20*p +: 20] : arrival[2][20*p +: 20])
                                                  : (deck[0] ? arrival[1][20*p +: 20] : arrival[0][20*p +: 20]);
    end

    for (genvar p = 0; p < SPAN; p++) begin : g_above_lane
        logic [1:0] deck;

        (* keep *) always_ff @(posedge clk) begin
            deck <= ctx_deck;
        end

        assign above_deck[20*p +: 20] = deck[1] ? (deck[0] ? above[3][20*p +: 20] : above[2][20*p +: 20])
                                                : (deck[0] ? above[1][20*p +: 20] : above[0][20*p +: 20]);
    end

    logic [1:0] side_deck;

    (* keep *) always_ff @(posedge clk) begin
        side_deck <= ctx_deck;
    end

    assign flag_deck   = side_deck[1] ? (side_deck[0] ? flags[3] : flags[2]) : (side_deck[0] ? flags[1] : flags[0]);
    assign center_deck = side_deck[1] ? (side_deck[0] ? center_pair[79:60] : center_pair[59:40])
                                      : (side_deck[0] ? center_pair[39:20] : center_pair[19:0]);

    // Below window, cut at the trigger pair from the arrivals that followed it
    // by a shift of 1, 2, 4 and 8 lanes. Each level keeps only the lanes that
    // later levels and the window still read.
    function automatic int level_lanes(input int level);
        int lanes;
        lanes = SPAN;
        for (int later = level + 1; later < 4; later++) begin
            lanes += 1 << later;
        end
        return (lanes < EXTENT) ? lanes : EXTENT;
    endfunction

    logic [EXTENT*20-1:0] level_cut [5];
    logic [19:0]          below_raw [SPAN];

    assign level_cut[0] = {arrival_deck, {(W * 20){1'b0}}};

    for (genvar b = 0; b < 4; b++) begin : g_shift_level
        localparam int LANES = level_lanes(b);

        for (genvar p = 0; p < EXTENT; p++) begin : g_lane
            if (p >= LANES) begin : g_unused
                assign level_cut[b + 1][20*p +: 20] = 20'd0;
            end else begin : g_used
                logic [19:0] moved;
                logic        shift;

                (* keep *) always_ff @(posedge clk) begin
                    shift <= next_shift[b];
                end

                assign moved = (p + (1 << b) < EXTENT) ? level_cut[b][20*(p + (1 << b)) +: 20] : 20'd0;
                assign level_cut[b + 1][20*p +: 20] = shift ? moved : level_cut[b][20*p +: 20];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < SPAN; k++) begin
            below_raw[k] = level_cut[4][20*(2*W-k) +: 20];
        end
    end

    // Line-end rule: a position past an end takes the one two places inward
    function automatic logic [SPAN*20-1:0] line_end_rule(input logic [SPAN*20-1:0] window, input logic [15:1] left, input logic [14:1] right);
        logic [19:0] result [SPAN];
        logic [SPAN*20-1:0] packed_result;
        result[W] = window[20*W +: 20];
        result[W + 1] = right[1] ? window[20*(W-1) +: 20] : window[20*(W+1) +: 20];
        result[W - 1] = left[1] ? window[20*(W+1) +: 20] : window[20*(W-1) +: 20];
        for (int o = 2; o <= W; o++) begin
            result[W + o] = right[o] ? result[W + o - 2] : window[20*(W+o) +: 20];
            result[W - o] = left[o] ? result[W - o + 2] : window[20*(W-o) +: 20];
        end
        for (int k = 0; k < SPAN; k++) begin
            packed_result[20*k +: 20] = result[k];
        end
        return packed_result;
    endfunction

    logic [SPAN*20-1:0] below_packed;
    logic [29:0]        flag_mask;

    always_comb begin
        for (int k = 0; k < SPAN; k++) begin
            below_packed[20*k +: 20] = below_raw[k];
        end
        for (int o = -15; o <= 14; o++) begin
            if (o < 0) begin
                flag_mask[o + 15] = ~stage_left[-o];
            end else if (o > 0) begin
                flag_mask[o + 15] = ~stage_right[o];
            end else begin
                flag_mask[o + 15] = 1'b1;
            end
        end
    end

    // Pixel bundle, three clocks after the trigger
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid       <= 1'b0;
            pix_deck        <= 2'd0;
            pix_parity      <= 1'b0;
            pix_first_field <= 1'b0;
            pix_last_pair   <= 1'b0;
            pix_above_ok    <= 1'b0;
            pix_below_ok    <= 1'b0;
        end else begin
            pix_valid       <= stage_valid;
            pix_deck        <= side_deck;
            pix_parity      <= stage_parity;
            pix_first_field <= stage_first;
            pix_last_pair   <= stage_valid & stage_last;
            pix_above_ok    <= stage_valid & stage_above_ok;
            pix_below_ok    <= stage_valid & stage_below_ok;
        end
    end

    always_ff @(posedge clk) begin
        pix_x          <= stage_x;
        pix_line       <= stage_line;
        pix_line_pairs <= stage_pairs;
        pix_center     <= center_deck;
        pix_rf         <= flag_deck & flag_mask;
    end

    // The above window has its own copy of the line-end masks, and each lane
    // of both windows its own copy of the line's availability, for the same
    // reason as the deck selects
    logic [W:1] above_left;
    logic [W:1] above_right;
    logic [SPAN*20-1:0] above_window;
    logic [SPAN*20-1:0] below_window;

    (* keep *) always_ff @(posedge clk) begin
        above_left  <= ctx_left_mask[W:1];
        above_right <= ctx_right_mask[W:1];
    end

    assign above_window = line_end_rule(above_deck, {{(15 - W){1'b0}}, above_left}, {{(14 - W){1'b0}}, above_right});
    assign below_window = line_end_rule(below_packed, stage_left, stage_right);

    for (genvar k = 0; k < SPAN; k++) begin : g_window_lane
        logic above_ok;
        logic below_ok;

        (* keep *) always_ff @(posedge clk) begin
            above_ok <= ctx_above_ok;
            below_ok <= ctx_below_ok;
        end

        always_ff @(posedge clk) begin
            pix_above[20*k +: 20] <= above_ok ? above_window[20*k +: 20] : 20'd0;
            pix_below[20*k +: 20] <= below_ok ? below_window[20*k +: 20] : 20'd0;
        end
    end

endmodule
