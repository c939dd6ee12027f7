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
    output logic [15:0] evt_repair_count
);

    logic        pad_valid;
    logic [1:0]  pad_event_src;
    logic [23:0] pad_data;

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
        end else begin
            rep_valid <= pad_valid;
        end
    end

    always_ff @(posedge clk) begin
        rep_data <= pad_data;
    end

    // The repaired store takes the pair from the output registers
    assign rep_wr_valid = rep_valid;
    assign rep_wr_deck  = rep_data[21:20];
    assign rep_wr_pair  = rep_data[19:0];

    // Repair events, one count enable per deck and source
    // The enables are decoded from the last padding stage and come out with
    // rep_data, to keep a decoder off the register file's counters. Source 3
    // marks a dropout without a candidate, which is not substituted.
    logic       pad_repair;
    logic [3:0] pad_counter;

    assign pad_repair  = pad_valid && (pad_data[22] || pad_event_src == 2'd3);
    assign pad_counter = {pad_data[21:20], pad_event_src};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_repair_count <= '0;
        end else begin
            for (int index = 0; index < 16; index++) begin
                evt_repair_count[index] <= pad_repair && pad_counter == 4'(index);
            end
        end
    end

endmodule
