// RF flag alignment and stretch per deck, and the RF flag of each line pair for the history.
// The field's first pair already uses the settings that are latched with it, so the raw
// register values are taken for that pair and the deck's latched copy for all others.
module doc_flag_fusion (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pix_valid,
    input  logic [1:0]  pix_deck,
    input  logic [9:0]  pix_x,
    input  logic [8:0]  pix_line,
    input  logic [29:0] pix_rf,
    input  logic [15:0] cfg_rf_align,
    input  logic [11:0] cfg_stretch_before,
    input  logic [11:0] cfg_stretch_after,
    input  logic [15:0] bank_rf_align,
    input  logic [11:0] bank_stretch_before,
    input  logic [11:0] bank_stretch_after,
    output logic        rf_hit,
    output logic        line_rf
);

    logic        field_start;
    logic [3:0]  align;
    logic [2:0]  reach_before;
    logic [2:0]  reach_after;
    logic [4:0]  centre;
    logic [4:0]  first_bit;
    logic [4:0]  last_bit;
    logic [29:0] span;
    logic        aligned_rf;
    logic        pair_start;
    logic [3:0]  pair_rf;

    // Settings in effect for this pair
    assign field_start  = pix_valid && pix_x == 10'd0 && pix_line == 9'd0;
    assign align        = field_start ? cfg_rf_align[4*pix_deck +: 4]       : bank_rf_align[4*pix_deck +: 4];
    assign reach_before = field_start ? cfg_stretch_before[3*pix_deck +: 3] : bank_stretch_before[3*pix_deck +: 3];
    assign reach_after  = field_start ? cfg_stretch_after[3*pix_deck +: 3]  : bank_stretch_after[3*pix_deck +: 3];

    // Window bit 15 is offset 0, so alignment a selects bit a + 15
    assign centre    = 5'(signed'(align) + 5'sd15);
    assign first_bit = centre - 5'(reach_before);
    assign last_bit  = centre + 5'(reach_after);

    always_comb begin
        for (int i = 0; i < 30; i++) begin
            span[i] = 5'(i) >= first_bit && 5'(i) <= last_bit;
        end
    end

    assign aligned_rf = pix_rf[centre];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rf_hit <= 1'b0;
        end else begin
            rf_hit <= |(pix_rf & span);
        end
    end

    // Line pair RF, restarted at pair 0 of each even line
    assign pair_start = pix_x == 10'd0 && !pix_line[0];
    assign line_rf    = (!pair_start && pair_rf[pix_deck]) || aligned_rf;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_rf <= '0;
        end else if (pix_valid) begin
            pair_rf[pix_deck] <= line_rf;
        end
    end

endmodule
