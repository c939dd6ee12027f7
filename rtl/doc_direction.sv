// Direction search for the interpolated substitute. For every direction d we sum three
// absolute luma differences between the line above at x + d and the line below at x - d,
// then a compare-and-select tree finds the first minimum in the order 0, -1, +1, -2, +2 ...
// Each leaf carries its own interpolated pair, so the winner needs no final selection.
module doc_direction #(
    parameter int NUM_DIRECTIONS = 15,
    parameter int LOOP_STAGE     = 4
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic [(NUM_DIRECTIONS+2)*20-1:0] pix_above,
    input  logic [(NUM_DIRECTIONS+2)*20-1:0] pix_below,
    input  logic                             pix_above_ok,
    input  logic                             pix_below_ok,
    output logic [19:0]                      interp,
    output logic                             interp_ok
);

    localparam int REACH        = (NUM_DIRECTIONS - 1) / 2;
    localparam int HALF_WIDTH   = REACH + 1;
    localparam int POSITIONS    = 2 * HALF_WIDTH + 1;
    localparam int CHROMA_REACH = REACH / 2;
    localparam int CHROMA_TAPS  = 2 * CHROMA_REACH + 1;
    localparam int LEVELS       = $clog2(NUM_DIRECTIONS);
    localparam int PER_STAGE    = (LEVELS + LOOP_STAGE - 3) / (LOOP_STAGE - 2);
    localparam int NODE_WIDTH   = 32;

    logic [9:0] above_y [POSITIONS];
    logic [9:0] above_c [POSITIONS];
    logic [9:0] below_y [POSITIONS];
    logic [9:0] below_c [POSITIONS];

    for (genvar p = 0; p < POSITIONS; p++) begin : g_position
        assign above_y[p] = pix_above[20*p +: 10];
        assign above_c[p] = pix_above[20*p + 10 +: 10];
        assign below_y[p] = pix_below[20*p +: 10];
        assign below_c[p] = pix_below[20*p + 10 +: 10];
    end

    // Leaf i searches direction 0, -1, +1, -2, +2 ... for i = 0, 1, 2, 3, 4 ...
    function automatic int leaf_direction(int i);
        return (i % 2 == 1) ? -((i + 1) / 2) : i / 2;
    endfunction

    // Chroma uses the direction rounded toward zero to an even offset
    function automatic int chroma_offset(int d);
        return (d < 0) ? -((-d) / 2 * 2) : d / 2 * 2;
    endfunction

    logic [10:0] tap [NUM_DIRECTIONS][3];
    logic [9:0]  leaf_y [NUM_DIRECTIONS];
    logic [9:0]  chroma [CHROMA_TAPS];
    logic [11:0] sad [NUM_DIRECTIONS];
    logic [9:0]  sum_leaf_y [NUM_DIRECTIONS];
    logic [9:0]  sum_chroma [CHROMA_TAPS];
    logic [NUM_DIRECTIONS*NODE_WIDTH-1:0] leaves;

    // Absolute differences and interpolated values, one stage ahead of the sums
    for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_leaf
        localparam int D = leaf_direction(i);

        for (genvar k = 0; k < 3; k++) begin : g_tap
            logic [10:0] difference;

            assign difference = {1'b0, above_y[HALF_WIDTH + D + k - 1]}
                              - {1'b0, below_y[HALF_WIDTH - D + k - 1]};

            // A negative difference is stored inverted, next to its sign, and the sums
            // add the signs back. This keeps the increment out of the clock that also
            // carries the long wires from the window.
            always_ff @(posedge clk) begin
                tap[i][k] <= {difference[10], difference[9:0] ^ {10{difference[10]}}};
            end
        end

        logic [10:0] luma_sum;

        assign luma_sum = {1'b0, above_y[HALF_WIDTH + D]} + {1'b0, below_y[HALF_WIDTH - D]} + 11'd1;

        always_ff @(posedge clk) begin
            leaf_y[i] <= luma_sum[10:1];
        end
    end

    for (genvar j = 0; j < CHROMA_TAPS; j++) begin : g_chroma
        localparam int H = 2 * (j - CHROMA_REACH);

        logic [10:0] chroma_sum;

        assign chroma_sum = {1'b0, above_c[HALF_WIDTH + H]} + {1'b0, below_c[HALF_WIDTH - H]} + 11'd1;

        always_ff @(posedge clk) begin
            chroma[j] <= chroma_sum[10:1];
        end
    end

    // Sums of three
    always_ff @(posedge clk) begin
        for (int i = 0; i < NUM_DIRECTIONS; i++) begin
            sad[i]        <= 12'(tap[i][0][9:0]) + 12'(tap[i][1][9:0]) + 12'(tap[i][2][9:0])
                           + 12'(tap[i][0][10]) + 12'(tap[i][1][10]) + 12'(tap[i][2][10]);
            sum_leaf_y[i] <= leaf_y[i];
        end
        for (int j = 0; j < CHROMA_TAPS; j++) begin
            sum_chroma[j] <= chroma[j];
        end
    end

    for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_node
        localparam int H = chroma_offset(leaf_direction(i));

        assign leaves[NODE_WIDTH*i +: NODE_WIDTH] = {sum_chroma[H / 2 + CHROMA_REACH], sum_leaf_y[i], sad[i]};
    end

    // Minimum tree. A tie keeps the left input. Three compare-and-select levels do not fit
    // a clock at ss, so a register follows every second level and the last one.
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
        localparam int COUNT = (NUM_DIRECTIONS + (1 << l) - 1) >> l;

        logic [COUNT*NODE_WIDTH-1:0] value;

        if (l == 0) begin : g_leaves
            assign value = leaves;
        end else begin : g_merge
            localparam int INPUTS = (NUM_DIRECTIONS + (1 << (l - 1)) - 1) >> (l - 1);

            logic [COUNT*NODE_WIDTH-1:0] merged;

            for (genvar j = 0; j < COUNT; j++) begin : g_pair
                logic [NODE_WIDTH-1:0] left;

                assign left = g_level[l-1].value[NODE_WIDTH*(2*j) +: NODE_WIDTH];

                if (2 * j + 1 < INPUTS) begin : g_compare
                    logic [NODE_WIDTH-1:0] right;

                    assign right = g_level[l-1].value[NODE_WIDTH*(2*j+1) +: NODE_WIDTH];
                    assign merged[NODE_WIDTH*j +: NODE_WIDTH] = right[11:0] < left[11:0] ? right : left;
                end else begin : g_pass
                    assign merged[NODE_WIDTH*j +: NODE_WIDTH] = left;
                end
            end

            if (l % PER_STAGE == 0 || l == LEVELS) begin : g_register
                always_ff @(posedge clk) begin
                    value <= merged;
                end
            end else begin : g_wire
                assign value = merged;
            end
        end
    end

    assign interp = g_level[LEVELS].value[31:12];

    // Both lines are needed
    doc_delay_line #(
        .WIDTH (1),
        .DEPTH (LOOP_STAGE),
        .RESET (1'b1)
    ) u_available (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pix_above_ok && pix_below_ok),
        .q     (interp_ok)
    );

endmodule
