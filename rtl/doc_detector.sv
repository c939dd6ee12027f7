// Rank-order dropout detector on the centre luma against the available references
// (luma above, below and of the previous field). Both threshold results are computed
// early and the history chooses between them in the last stage, where det_only_hit
// is registered beside the RF hit for the selector.
module doc_detector #(
    parameter int LOOP_STAGE = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pix_valid,
    input  logic [1:0]  pix_deck,
    input  logic [9:0]  centre_y,
    input  logic [9:0]  above_y,
    input  logic        above_ok,
    input  logic [9:0]  below_y,
    input  logic        below_ok,
    input  logic [9:0]  prev_y,
    input  logic        prev_ok,
    input  logic        rf_hit,
    input  logic [3:0]  bank_subst_enable,
    input  logic [3:0]  bank_det_enable,
    input  logic [39:0] bank_det_threshold,
    input  logic [39:0] bank_det_threshold_low,
    input  logic [3:0]  hist_recent,
    output logic        drop
);

    logic [9:0]  above_high;
    logic [9:0]  below_high;
    logic [9:0]  prev_high;
    logic [9:0]  above_low;
    logic [9:0]  below_low;
    logic [9:0]  prev_low;
    logic [9:0]  pair_max;
    logic [9:0]  pair_min;
    logic [1:0]  ref_count;

    logic        ref_valid;
    logic [1:0]  ref_deck;
    logic        ref_enough;
    logic [9:0]  ref_y;
    logic [9:0]  ref_max;
    logic [9:0]  ref_min;

    logic [9:0]  threshold;
    logic [9:0]  threshold_low;
    logic        hit_normal;
    logic        hit_low;

    logic [1:0]  test_deck;
    logic        test_hit_normal;
    logic        test_hit_low;
    logic        test_rf_hit;
    logic        test_det_enable;
    logic        test_subst_enable;

    logic [6:0]  late;
    logic [1:0]  late_deck;
    logic        late_hit_normal;
    logic        late_hit_low;
    logic        late_rf_hit;
    logic        late_det_enable;
    logic        late_subst_enable;
    logic        recent;
    logic        det_hit;

    logic        det_only_hit;
    logic        fused_rf_hit;
    logic        fused_det_enable;
    logic        fused_subst_enable;

    // Extremes of the available references
    assign above_high = above_ok ? above_y : 10'd0;
    assign below_high = below_ok ? below_y : 10'd0;
    assign prev_high  = prev_ok  ? prev_y  : 10'd0;
    assign above_low  = above_ok ? above_y : 10'h3ff;
    assign below_low  = below_ok ? below_y : 10'h3ff;
    assign prev_low   = prev_ok  ? prev_y  : 10'h3ff;
    assign pair_max   = above_high > below_high ? above_high : below_high;
    assign pair_min   = above_low  < below_low  ? above_low  : below_low;
    assign ref_count  = 2'(above_ok) + 2'(below_ok) + 2'(prev_ok);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid  <= 1'b0;
            ref_enough <= 1'b0;
        end else begin
            ref_valid  <= pix_valid;
            ref_enough <= ref_count >= 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        ref_deck <= pix_deck;
        ref_y    <= centre_y;
        ref_max  <= prev_high > pair_max ? prev_high : pair_max;
        ref_min  <= prev_low  < pair_min ? prev_low  : pair_min;
    end

    // Margins of the centre over the maximum and under the minimum, compared with both
    // thresholds. The subtractions do not wait for the threshold read.
    logic [10:0] over_max;
    logic [10:0] under_min;

    assign threshold     = bank_det_threshold[10*ref_deck +: 10];
    assign threshold_low = bank_det_threshold_low[10*ref_deck +: 10];
    assign over_max      = {1'b0, ref_y} - {1'b0, ref_max};
    assign under_min     = {1'b0, ref_min} - {1'b0, ref_y};
    assign hit_normal    = ref_enough
                        && ((!over_max[10] && over_max[9:0] > threshold)
                         || (!under_min[10] && under_min[9:0] > threshold));
    assign hit_low       = ref_enough
                        && ((!over_max[10] && over_max[9:0] > threshold_low)
                         || (!under_min[10] && under_min[9:0] > threshold_low));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_hit_normal   <= 1'b0;
            test_hit_low      <= 1'b0;
            test_rf_hit       <= 1'b0;
            test_det_enable   <= 1'b0;
            test_subst_enable <= 1'b0;
        end else begin
            test_hit_normal   <= ref_valid && hit_normal;
            test_hit_low      <= ref_valid && hit_low;
            test_rf_hit       <= ref_valid && rf_hit;
            test_det_enable   <= bank_det_enable[ref_deck];
            test_subst_enable <= bank_subst_enable[ref_deck];
        end
    end

    always_ff @(posedge clk) begin
        test_deck <= ref_deck;
    end

    // Wait for the history word and the loop
    doc_delay_line #(
        .WIDTH (7),
        .DEPTH (LOOP_STAGE - 2),
        .RESET (1'b1)
    ) u_wait (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({test_deck, test_hit_normal, test_hit_low, test_rf_hit,
                 test_det_enable, test_subst_enable}),
        .q     (late)
    );

    assign {late_deck, late_hit_normal, late_hit_low, late_rf_hit,
            late_det_enable, late_subst_enable} = late;

    // Threshold choice by the history of the line pair. det_only_hit leaves out RF hits,
    // so revision B can gate it with recent alone.
    assign recent  = hist_recent[late_deck];
    assign det_hit = recent ? late_hit_low : late_hit_normal;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_only_hit       <= 1'b0;
            fused_rf_hit       <= 1'b0;
            fused_det_enable   <= 1'b0;
            fused_subst_enable <= 1'b0;
        end else begin
            det_only_hit       <= det_hit && !late_rf_hit;
            fused_rf_hit       <= late_rf_hit;
            fused_det_enable   <= late_det_enable;
            fused_subst_enable <= late_subst_enable;
        end
    end

    assign drop = fused_subst_enable && (fused_rf_hit || (fused_det_enable && det_only_hit));

endmodule
