// Prefetch buffer macro: port 0 writes, port 1 reads into a capture register
module doc_sram_256x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [31:0] dout;
    logic        read_issued;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (dout)
    );

    always_ff @(posedge clk) begin
        read_issued <= rd_en;
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            rd_data <= dout;
        end
    end

endmodule
