// Per-deck copies of the repair settings, taken at each deck's first pair of a field
module doc_repair_settings (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        pix_valid,
    input  logic [1:0]  pix_deck,
    input  logic [9:0]  pix_x,
    input  logic [8:0]  pix_line,
    input  logic        cfg_subst_enable,
    input  logic        cfg_det_enable,
    input  logic [9:0]  cfg_det_threshold,
    input  logic [9:0]  cfg_det_threshold_low,
    input  logic [7:0]  cfg_hist_mask,
    input  logic [7:0]  cfg_bias_above,
    input  logic [7:0]  cfg_bias_prev,
    input  logic [7:0]  cfg_bias_interp,
    input  logic [3:0]  cfg_hyst_pairs,
    input  logic [15:0] cfg_rf_align,
    input  logic [11:0] cfg_stretch_before,
    input  logic [11:0] cfg_stretch_after,
    output logic [3:0]  bank_subst_enable,
    output logic [3:0]  bank_det_enable,
    output logic [39:0] bank_det_threshold,
    output logic [39:0] bank_det_threshold_low,
    output logic [31:0] bank_hist_mask,
    output logic [31:0] bank_bias_above,
    output logic [31:0] bank_bias_prev,
    output logic [31:0] bank_bias_interp,
    output logic [15:0] bank_hyst_pairs,
    output logic [15:0] bank_rf_align,
    output logic [11:0] bank_stretch_before,
    output logic [11:0] bank_stretch_after
);

    logic field_start;

    assign field_start = pix_valid && pix_x == 10'd0 && pix_line == 9'd0;

    for (genvar d = 0; d < 4; d++) begin : g_deck
        logic        bank_clk;
        logic        subst_enable;
        logic        det_enable;
        logic [9:0]  det_threshold;
        logic [9:0]  det_threshold_low;
        logic [7:0]  hist_mask;
        logic [7:0]  bias_above;
        logic [7:0]  bias_prev;
        logic [7:0]  bias_interp;
        logic [3:0]  hyst_pairs;
        logic [3:0]  rf_align;
        logic [2:0]  stretch_before;
        logic [2:0]  stretch_after;

        doc_clock_gate u_gate (
            .clk         (clk),
            .enable      (field_start && pix_deck == 2'(d)),
            .test_enable (test_mode),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                subst_enable      <= 1'b0;
                det_enable        <= 1'b0;
                det_threshold     <= '0;
                det_threshold_low <= '0;
                hist_mask         <= '0;
                bias_above        <= '0;
                bias_prev         <= '0;
                bias_interp       <= '0;
                hyst_pairs        <= '0;
                rf_align          <= '0;
                stretch_before    <= '0;
                stretch_after     <= '0;
            end else begin
                subst_enable      <= cfg_subst_enable;
                det_enable        <= cfg_det_enable;
                det_threshold     <= cfg_det_threshold;
                det_threshold_low <= cfg_det_threshold_low;
                hist_mask         <= cfg_hist_mask;
                bias_above        <= cfg_bias_above;
                bias_prev         <= cfg_bias_prev;
                bias_interp       <= cfg_bias_interp;
                hyst_pairs        <= cfg_hyst_pairs;
                rf_align          <= cfg_rf_align[4*d +: 4];
                stretch_before    <= cfg_stretch_before[3*d +: 3];
                stretch_after     <= cfg_stretch_after[3*d +: 3];
            end
        end

        assign bank_subst_enable[d]               = subst_enable;
        assign bank_det_enable[d]                 = det_enable;
        assign bank_det_threshold[10*d +: 10]     = det_threshold;
        assign bank_det_threshold_low[10*d +: 10] = det_threshold_low;
        assign bank_hist_mask[8*d +: 8]           = hist_mask;
        assign bank_bias_above[8*d +: 8]          = bias_above;
        assign bank_bias_prev[8*d +: 8]           = bias_prev;
        assign bank_bias_interp[8*d +: 8]         = bias_interp;
        assign bank_hyst_pairs[4*d +: 4]          = hyst_pairs;
        assign bank_rf_align[4*d +: 4]            = rf_align;
        assign bank_stretch_before[3*d +: 3]      = stretch_before;
        assign bank_stretch_after[3*d +: 3]       = stretch_after;
    end

endmodule
