// Line store macro with a capture register on port 0's read data
module doc_sram_512x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [3:0]  wmask,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] dout;
    logic        read_issued;

    // Port 1 is not used: deselected, with its clock and address held low
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // Read data is valid after the falling edge; take it at the next rising edge
    always_ff @(posedge clk) begin
        read_issued <= en & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            rdata <= dout;
        end
    end

endmodule
