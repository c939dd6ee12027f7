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
    logic [3:0]  raw_hit;
    logic [3:0]  held_hit;
    logic [4:0]  raw_centre;
    logic [4:0]  held_centre;
    logic        aligned_rf;
    logic        pair_start;
    logic [3:0]  pair_rf;

    // Window bit 15 is offset 0, so alignment a selects bit a + 15
    function automatic logic [4:0] centre_bit(input logic [3:0] align);
        return 5'(signed'(align) + 5'sd15);
    endfunction

    function automatic logic [29:0] span_mask(input logic [3:0] align, input logic [2:0] reach_before,
                                              input logic [2:0] reach_after);
        logic [4:0] first_bit;
        logic [4:0] last_bit;

        first_bit = centre_bit(align) - 5'(reach_before);
        last_bit  = centre_bit(align) + 5'(reach_after);
        for (int i = 0; i < 30; i++) begin
            span_mask[i] = 5'(i) >= first_bit && 5'(i) <= last_bit;
        end
    endfunction

    // Hit under every deck's raw and held settings
    // The deck and the field start only pick among the eight hits at the end,
    // to keep the deck's long wire and the line and pair compare off the span
    // decode.
    for (genvar d = 0; d < 4; d++) begin : g_deck_hit
        assign raw_hit[d]  = |(pix_rf & span_mask(cfg_rf_align[4*d +: 4], cfg_stretch_before[3*d +: 3],
                                                  cfg_stretch_after[3*d +: 3]));
        assign held_hit[d] = |(pix_rf & span_mask(bank_rf_align[4*d +: 4], bank_stretch_before[3*d +: 3],
                                                  bank_stretch_after[3*d +: 3]));
    end

    // Centre under both settings
    assign field_start = pix_valid && pix_x == 10'd0 && pix_line == 9'd0;
    assign raw_centre  = centre_bit(cfg_rf_align[4*pix_deck +: 4]);
    assign held_centre = centre_bit(bank_rf_align[4*pix_deck +: 4]);

    assign aligned_rf = field_start ? pix_rf[raw_centre] : pix_rf[held_centre];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rf_hit <= 1'b0;
        end else begin
            rf_hit <= field_start ? raw_hit[pix_deck] : held_hit[pix_deck];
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
