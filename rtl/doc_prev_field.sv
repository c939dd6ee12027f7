// Previous-field unit: vector matching, frame-store fetch and the prefetch buffer.
// Each deck has four buffer slots used in the order of its blocks, so block b is
// fetched into the slot that block b - 4 was read from; the slot counter advances at
// every first pair of a block, and the fetch point notice of block b arrives with the
// first pair of block b - 3. A slot table keeps the tag and state of the block last
// assigned to each slot, and the read side decides at the first pair of a block
// whether the whole block is available, then reads one buffer word for each pair.
module doc_prev_field (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        mv_valid,
    output logic        mv_ready,
    input  logic [15:0] mv_data,
    output logic [31:0] axi_araddr,
    output logic [7:0]  axi_arlen,
    output logic [2:0]  axi_arsize,
    output logic [1:0]  axi_arburst,
    output logic [3:0]  axi_arcache,
    output logic [2:0]  axi_arprot,
    output logic        axi_arvalid,
    input  logic        axi_arready,
    input  logic [63:0] axi_rdata,
    input  logic [1:0]  axi_rresp,
    input  logic        axi_rlast,
    input  logic        axi_rvalid,
    output logic        axi_rready,
    input  logic        seq_valid,
    input  logic [1:0]  seq_deck,
    input  logic [9:0]  seq_x,
    input  logic [8:0]  seq_line,
    input  logic        field_started,
    input  logic        fp_valid,
    input  logic [1:0]  fp_deck,
    input  logic [8:0]  fp_line,
    input  logic [5:0]  fp_block,
    input  logic        fp_field_bit,
    input  logic        fp_enable,
    input  logic        fp_prev_parity,
    input  logic [9:0]  fp_line_pairs,
    input  logic [8:0]  fp_field_lines,
    input  logic [8:0]  fp_fs_base,
    output logic [19:0] prev_pair,
    output logic        prev_ok,
    output logic        evt_vector_realign,
    output logic        evt_vector_missing,
    output logic        evt_vector_dropped,
    output logic        evt_axi_error,
    output logic        evt_axi_late
);

    // Notices, T0 - 3
    logic        seq1_valid;
    logic [1:0]  seq1_deck;
    logic [9:0]  seq1_x;
    logic [8:0]  seq1_line;
    logic        fp1_valid;
    logic [1:0]  fp1_deck;
    logic [8:0]  fp1_line;
    logic [5:0]  fp1_block;
    logic        fp1_field_bit;
    logic        fp1_enable;
    logic        fp1_prev_parity;
    logic [9:0]  fp1_line_pairs;
    logic [8:0]  fp1_field_lines;
    logic [8:0]  fp1_fs_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq1_valid <= 1'b0;
            fp1_valid  <= 1'b0;
        end else begin
            seq1_valid <= seq_valid;
            fp1_valid  <= fp_valid;
        end
    end

    always_ff @(posedge clk) begin
        seq1_deck       <= seq_deck;
        seq1_x          <= seq_x;
        seq1_line       <= seq_line;
        fp1_deck        <= fp_deck;
        fp1_line        <= fp_line;
        fp1_block       <= fp_block;
        fp1_field_bit   <= fp_field_bit;
        fp1_enable      <= fp_enable;
        fp1_prev_parity <= fp_prev_parity;
        fp1_line_pairs  <= fp_line_pairs;
        fp1_field_lines <= fp_field_lines;
        fp1_fs_base     <= fp_fs_base;
    end

    // Slot counter ring, one entry per deck phase
    logic [1:0] slot_ring [4];
    logic [1:0] slot_prior;
    logic       seq1_first;
    logic [1:0] seq1_slot;

    assign slot_prior = slot_ring[3];
    assign seq1_first = seq1_x[3:0] == 4'd0;
    assign seq1_slot  = slot_prior + {1'b0, seq1_first};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                slot_ring[i] <= '0;
            end
        end else begin
            slot_ring[0] <= seq1_valid ? seq1_slot : slot_prior;
            for (int i = 1; i < 4; i++) begin
                slot_ring[i] <= slot_ring[i - 1];
            end
        end
    end

    // Vector matching
    logic        dec_valid;
    logic        dec_fetch;
    logic [1:0]  dec_deck;
    logic [1:0]  dec_slot;
    logic [8:0]  dec_line;
    logic [5:0]  dec_block;
    logic [7:0]  dec_vx;
    logic [6:0]  dec_vy;
    logic        dec_prev_parity;
    logic [9:0]  dec_line_pairs;
    logic [8:0]  dec_field_lines;
    logic [8:0]  dec_fs_base;

    // Block b goes to the slot that block b - 4 used, one before the slot of
    // block b - 3 whose first pair comes with the notice
    doc_vector_queue u_vector_queue (
        .clk                (clk),
        .rst_n              (rst_n),
        .field_started      (field_started),
        .mv_valid           (mv_valid),
        .mv_ready           (mv_ready),
        .mv_data            (mv_data),
        .req_valid          (fp1_valid),
        .req_deck           (fp1_deck),
        .req_line           (fp1_line),
        .req_block          (fp1_block),
        .req_field_bit      (fp1_field_bit),
        .req_enable         (fp1_enable),
        .req_slot           (slot_prior),
        .req_prev_parity    (fp1_prev_parity),
        .req_line_pairs     (fp1_line_pairs),
        .req_field_lines    (fp1_field_lines),
        .req_fs_base        (fp1_fs_base),
        .dec_valid          (dec_valid),
        .dec_fetch          (dec_fetch),
        .dec_deck           (dec_deck),
        .dec_slot           (dec_slot),
        .dec_line           (dec_line),
        .dec_block          (dec_block),
        .dec_vx             (dec_vx),
        .dec_vy             (dec_vy),
        .dec_prev_parity    (dec_prev_parity),
        .dec_line_pairs     (dec_line_pairs),
        .dec_field_lines    (dec_field_lines),
        .dec_fs_base        (dec_fs_base),
        .evt_vector_realign (evt_vector_realign),
        .evt_vector_missing (evt_vector_missing),
        .evt_vector_dropped (evt_vector_dropped)
    );

    // Fetch engine
    logic        slot_error_valid;
    logic [1:0]  slot_error_deck;
    logic [1:0]  slot_error_slot;
    logic        slot_done_valid;
    logic [1:0]  slot_done_deck;
    logic [1:0]  slot_done_slot;
    logic        buf_wr_en;
    logic [7:0]  buf_wr_addr;
    logic [31:0] buf_wr_data;

    doc_fetch u_fetch (
        .clk              (clk),
        .rst_n            (rst_n),
        .dec_valid        (dec_valid),
        .dec_fetch        (dec_fetch),
        .dec_deck         (dec_deck),
        .dec_slot         (dec_slot),
        .dec_line         (dec_line),
        .dec_block        (dec_block),
        .dec_vx           (dec_vx),
        .dec_vy           (dec_vy),
        .dec_prev_parity  (dec_prev_parity),
        .dec_line_pairs   (dec_line_pairs),
        .dec_field_lines  (dec_field_lines),
        .dec_fs_base      (dec_fs_base),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_arcache      (axi_arcache),
        .axi_arprot       (axi_arprot),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .slot_error_valid (slot_error_valid),
        .slot_error_deck  (slot_error_deck),
        .slot_error_slot  (slot_error_slot),
        .slot_done_valid  (slot_done_valid),
        .slot_done_deck   (slot_done_deck),
        .slot_done_slot   (slot_done_slot),
        .buf_wr_en        (buf_wr_en),
        .buf_wr_addr      (buf_wr_addr),
        .buf_wr_data      (buf_wr_data)
    );

    // Slot table, indexed {deck, slot}
    logic [8:0]  slot_line  [16];
    logic [5:0]  slot_block [16];
    logic [15:0] slot_fetched;
    logic [15:0] slot_done;
    logic [15:0] slot_error;

    always_ff @(posedge clk) begin
        if (dec_valid) begin
            slot_line[{dec_deck, dec_slot}]  <= dec_line;
            slot_block[{dec_deck, dec_slot}] <= dec_block;
        end
    end

    // A decision replaces whatever the older block reports in the same clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_fetched <= '0;
            slot_done    <= '0;
            slot_error   <= '0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                if (dec_valid && {dec_deck, dec_slot} == 4'(i)) begin
                    slot_fetched[i] <= dec_fetch;
                    slot_done[i]    <= 1'b0;
                    slot_error[i]   <= 1'b0;
                end else begin
                    if (slot_done_valid && {slot_done_deck, slot_done_slot} == 4'(i)) begin
                        slot_done[i] <= 1'b1;
                    end
                    if (slot_error_valid && {slot_error_deck, slot_error_slot} == 4'(i)) begin
                        slot_error[i] <= 1'b1;
                    end
                end
            end
        end
    end

    // Read pipeline: T0 - 2 tag check, T0 - 1 address, T0 request and decision,
    // T0 + 2 data, T0 + 3 output
    function automatic logic [3:0] pair_word(input logic [3:0] pair);
        case (pair)
            4'd0:          return 4'd0;
            4'd1, 4'd2:    return 4'd1;
            4'd3:          return 4'd2;
            4'd4, 4'd5:    return 4'd3;
            4'd6:          return 4'd4;
            4'd7, 4'd8:    return 4'd5;
            4'd9:          return 4'd6;
            4'd10, 4'd11:  return 4'd7;
            4'd12:         return 4'd8;
            4'd13, 4'd14:  return 4'd9;
            default:       return 4'd10;
        endcase
    endfunction

    function automatic logic [1:0] pair_phase(input logic [3:0] pair);
        case (pair)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
            default:                              return 2'd2;
        endcase
    endfunction

    logic        rd2_valid;
    logic        rd2_first;
    logic [1:0]  rd2_phase;
    logic [7:0]  rd2_addr;
    logic [8:0]  rd2_line;
    logic [5:0]  rd2_block;
    logic        rd3_valid;
    logic        rd3_first;
    logic [1:0]  rd3_phase;
    logic [7:0]  rd3_addr;
    logic        rd3_tag_match;
    logic        rd4_valid;
    logic        rd4_first;
    logic [1:0]  rd4_phase;
    logic [7:0]  rd4_addr;
    logic        rd4_tag_match;
    logic        rd5_valid;
    logic        rd5_ok;
    logic [1:0]  rd5_phase;
    logic        rd6_valid;
    logic        rd6_ok;
    logic [1:0]  rd6_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd2_valid <= 1'b0;
            rd3_valid <= 1'b0;
            rd4_valid <= 1'b0;
            rd5_valid <= 1'b0;
            rd6_valid <= 1'b0;
        end else begin
            rd2_valid <= seq1_valid;
            rd3_valid <= rd2_valid;
            rd4_valid <= rd3_valid;
            rd5_valid <= rd4_valid;
            rd6_valid <= rd5_valid;
        end
    end

    always_ff @(posedge clk) begin
        rd2_first     <= seq1_first;
        rd2_phase     <= pair_phase(seq1_x[3:0]);
        rd2_addr      <= {seq1_deck, seq1_slot, pair_word(seq1_x[3:0])};
        rd2_line      <= seq1_line;
        rd2_block     <= seq1_x[9:4];
        rd3_first     <= rd2_first;
        rd3_phase     <= rd2_phase;
        rd3_addr      <= rd2_addr;
        rd3_tag_match <= slot_line[rd2_addr[7:4]] == rd2_line && slot_block[rd2_addr[7:4]] == rd2_block;
        rd4_first     <= rd3_first;
        rd4_phase     <= rd3_phase;
        rd4_addr      <= rd3_addr;
        rd4_tag_match <= rd3_tag_match;
        rd5_phase     <= rd4_phase;
        rd6_phase     <= rd5_phase;
    end

    // Block decision at its first pair
    logic       block_fetched;
    logic       block_ok;
    logic       ok_ring [4];
    logic       rd4_ok;
    logic       axi_error_next;
    logic       axi_late_next;

    assign block_fetched  = rd4_tag_match && slot_fetched[rd4_addr[7:4]];
    assign block_ok       = block_fetched && slot_done[rd4_addr[7:4]] && !slot_error[rd4_addr[7:4]];
    assign rd4_ok         = rd4_first ? block_ok : ok_ring[3];
    assign axi_error_next = rd4_valid && rd4_first && block_fetched && slot_error[rd4_addr[7:4]];
    assign axi_late_next  = rd4_valid && rd4_first && block_fetched && !slot_error[rd4_addr[7:4]]
                          && !slot_done[rd4_addr[7:4]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                ok_ring[i] <= 1'b0;
            end
            rd5_ok        <= 1'b0;
            rd6_ok        <= 1'b0;
            evt_axi_error <= 1'b0;
            evt_axi_late  <= 1'b0;
        end else begin
            ok_ring[0] <= rd4_valid ? rd4_ok : ok_ring[3];
            for (int i = 1; i < 4; i++) begin
                ok_ring[i] <= ok_ring[i - 1];
            end
            rd5_ok        <= rd4_ok;
            rd6_ok        <= rd5_ok;
            evt_axi_error <= axi_error_next;
            evt_axi_late  <= axi_late_next;
        end
    end

    // Prefetch buffer
    logic [31:0] buf_rd_data;

    doc_sram_256x32 u_buffer (
        .clk     (clk),
        .wr_en   (buf_wr_en),
        .wr_addr (buf_wr_addr),
        .wr_data (buf_wr_data),
        .rd_en   (rd4_valid),
        .rd_addr (rd4_addr),
        .rd_data (buf_rd_data)
    );

    // Unpack; the middle pair of three takes its low bits from the word read
    // for the pair before it, kept per deck phase
    logic [11:0] carry_ring [4];
    logic [19:0] pair_value;

    always_comb begin
        case (rd6_phase)
            2'd0:    pair_value = buf_rd_data[19:0];
            2'd1:    pair_value = {buf_rd_data[7:0], carry_ring[3]};
            default: pair_value = buf_rd_data[27:8];
        endcase
    end

    always_ff @(posedge clk) begin
        carry_ring[0] <= (rd6_valid && rd6_phase == 2'd0) ? buf_rd_data[31:20] : carry_ring[3];
        for (int i = 1; i < 4; i++) begin
            carry_ring[i] <= carry_ring[i - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_pair <= '0;
            prev_ok   <= 1'b0;
        end else begin
            prev_pair <= (rd6_valid && rd6_ok) ? pair_value : 20'd0;
            prev_ok   <= rd6_valid && rd6_ok;
        end
    end

endmodule
