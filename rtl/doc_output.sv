// Output registers, the repaired-store write and the repair events
module doc_output #(
    parameter int PAD_STAGES = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [1:0]  in_deck,
    input  logic        in_sof,
    input  logic        in_substituted,
    input  logic [1:0]  in_event_src,
    input  logic [19:0] in_pair,
    output logic        rep_valid,
    output logic [23:0] rep_data,
    output logic        rep_wr_valid,
    output logic [1:0]  rep_wr_deck,
    output logic [19:0] rep_wr_pair,
    output logic        evt_repair_valid,
    output logic [1:0]  evt_repair_deck,
    output logic [1:0]  evt_repair_src
);

    logic        pad_valid;
    logic [1:0]  pad_event_src;
    logic [23:0] pad_data;
    logic [1:0]  event_src;

    // Padding to the fixed output time
    doc_delay_line #(
        .WIDTH (3),
        .DEPTH (PAD_STAGES),
        .RESET (1'b1)
    ) u_pad_control (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({in_valid, in_event_src}),
        .q     ({pad_valid, pad_event_src})
    );

    doc_delay_line #(
        .WIDTH (24),
        .DEPTH (PAD_STAGES),
        .RESET (1'b0)
    ) u_pad_data (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({in_sof, in_substituted, in_deck, in_pair}),
        .q     (pad_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_valid <= 1'b0;
            event_src <= '0;
        end else begin
            rep_valid <= pad_valid;
            event_src <= pad_event_src;
        end
    end

    always_ff @(posedge clk) begin
        rep_data <= pad_data;
    end

    // The repaired store takes the pair from the output registers
    assign rep_wr_valid = rep_valid;
    assign rep_wr_deck  = rep_data[21:20];
    assign rep_wr_pair  = rep_data[19:0];

    // Source 3 marks a dropout without a candidate, which is not substituted
    assign evt_repair_valid = rep_valid && (rep_data[22] || event_src == 2'd3);
    assign evt_repair_deck  = rep_data[21:20];
    assign evt_repair_src   = event_src;

endmodule
