// One line store with three pairs in two words, a write stream and two read streams
//
// Word 0 of a group holds {rf0, pair1[10:0], pair0} and word 1 holds {0, rf2,
// rf1, pair2, pair1[19:11]}, so every stream access reads exactly one word and
// only pair 1 needs a buffer. Reads take the port in fixed clocks, and a
// finished write word waits in a pending register for a free clock. Read data
// is valid only in the third clock after its request. Stream 1 keeps no buffer
// and serves the flag lead.
module doc_line_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        wr_valid,
    input  logic [7:0]  wr_group,
    input  logic [1:0]  wr_slot,
    input  logic [20:0] wr_pair,
    input  logic        rd0_valid,
    input  logic [7:0]  rd0_group,
    input  logic [1:0]  rd0_slot,
    input  logic        rd1_valid,
    input  logic [7:0]  rd1_group,
    input  logic [1:0]  rd1_slot,
    output logic [20:0] rd_pair
);

    // Write packing
    logic [20:0] pack_buffer;
    logic        word_ready;
    logic [8:0]  word_addr;
    logic [31:0] word_data;

    always_ff @(posedge clk) begin
        if (wr_valid) begin
            if (wr_slot == 2'd1) begin
                pack_buffer <= {11'd0, wr_pair[20], wr_pair[19:11]};
            end else begin
                pack_buffer <= wr_pair;
            end
        end
    end

    always_comb begin
        word_ready = wr_valid & (wr_slot != 2'd0);
        word_addr  = {wr_group, wr_slot[1]};
        if (wr_slot == 2'd1) begin
            word_data = {pack_buffer[20], wr_pair[10:0], pack_buffer[19:0]};
        end else begin
            word_data = {1'b0, wr_pair[20], pack_buffer[9], wr_pair[19:0], pack_buffer[8:0]};
        end
    end

    // Pending write word
    logic        pending_valid;
    logic [8:0]  pending_addr;
    logic [31:0] pending_data;
    logic        port_free;

    assign port_free = ~rd0_valid & ~rd1_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= word_ready | (pending_valid & ~port_free);
        end
    end

    always_ff @(posedge clk) begin
        if (word_ready) begin
            pending_addr <= word_addr;
            pending_data <= word_data;
        end
    end

    // Port command register; write data comes straight from the pending word
    logic        command_en;
    logic        command_we;
    logic [8:0]  command_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_en <= 1'b0;
            command_we <= 1'b0;
        end else begin
            command_en <= rd0_valid | rd1_valid | pending_valid;
            command_we <= port_free & pending_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rd0_valid) begin
            command_addr <= {rd0_group, rd0_slot != 2'd0};
        end else if (rd1_valid) begin
            command_addr <= {rd1_group, rd1_slot != 2'd0};
        end else begin
            command_addr <= pending_addr;
        end
    end

    logic [31:0] read_word;

    doc_sram_512x32 u_sram (
        .clk   (clk),
        .en    (command_en),
        .we    (command_we),
        .wmask (4'hf),
        .addr  (command_addr),
        .wdata (pending_data),
        .rdata (read_word)
    );

    // Read tags, three clocks from request to read data
    logic [2:0] tag0_valid;
    logic [1:0] tag_slot [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag0_valid <= 3'd0;
        end else begin
            tag0_valid <= {tag0_valid[1:0], rd0_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_slot[0] <= rd0_valid ? rd0_slot : rd1_slot;
        tag_slot[1] <= tag_slot[0];
        tag_slot[2] <= tag_slot[1];
    end

    // Unpack
    logic [20:0] unpacked;
    logic [10:0] hold;

    always_comb begin
        case (tag_slot[2])
            2'd0:    unpacked = {read_word[31], read_word[19:0]};
            2'd1:    unpacked = {read_word[29], read_word[8:0], hold};
            default: unpacked = {read_word[30], read_word[28:9]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (tag0_valid[2] && tag_slot[2] == 2'd0) begin
            hold <= read_word[30:20];
        end
    end

    assign rd_pair = unpacked;

endmodule
