// History macro with a capture register on port 0's read data
module doc_sram_1024x8 (
    input  logic       clk,
    input  logic       en,
    input  logic       we,
    input  logic [9:0] addr,
    input  logic [7:0] wdata,
    output logic [7:0] rdata
);

    logic [7:0] dout;
    logic       read_issued;

    // Port 1 is not used: deselected, with its clock and address held low
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (1'b1),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  ()
    );

    always_ff @(posedge clk) begin
        read_issued <= en & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_issued) begin
            rdata <= dout;
        end
    end

endmodule
