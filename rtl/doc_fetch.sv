// Previous-field fetch engine: address generation, AXI read master, gather and interpolation.
// Each fetch decision becomes one burst of 7 beats, or two for an odd vy, and an entry in
// an in-order record. Beats are gathered into one of two 7-word windows (the second line
// of an odd vy is averaged in place), and the 16 F pairs of the block are computed from
// its window two lanes at a time as soon as the words they need are in, then written to
// the block's slot of the prefetch buffer. The intake runs at most one block ahead of the
// interpolation, in the other window. A newer decision for the same slot marks older
// blocks in flight stale, so their beats are still taken but never written or reported.
module doc_fetch (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dec_valid,
    input  logic        dec_fetch,
    input  logic [1:0]  dec_deck,
    input  logic [1:0]  dec_slot,
    input  logic [8:0]  dec_line,
    input  logic [5:0]  dec_block,
    input  logic [7:0]  dec_vx,
    input  logic [6:0]  dec_vy,
    input  logic        dec_prev_parity,
    input  logic [9:0]  dec_line_pairs,
    input  logic [8:0]  dec_field_lines,
    input  logic [8:0]  dec_fs_base,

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

    output logic        slot_error_valid,
    output logic [1:0]  slot_error_deck,
    output logic [1:0]  slot_error_slot,
    output logic        slot_done_valid,
    output logic [1:0]  slot_done_deck,
    output logic [1:0]  slot_done_slot,

    output logic        buf_wr_en,
    output logic [7:0]  buf_wr_addr,
    output logic [31:0] buf_wr_data
);

    assign axi_arlen   = 8'd6;
    assign axi_arsize  = 3'd3;
    assign axi_arburst = 2'b01;
    assign axi_arcache = 4'b0011;
    assign axi_arprot  = 3'b000;

    // Every decision takes its slot from older blocks in flight
    function automatic logic stale_hit(input logic [1:0] deck, input logic [1:0] slot);
        return dec_valid && dec_deck == deck && dec_slot == slot;
    endfunction

    // ------------------------------------------------------------------
    // Decision queue
    // ------------------------------------------------------------------

    // Fetch decisions wait here for the address unit, so that a lookup never
    // waits for an address handshake. Three entries hold the four decks'
    // decisions at one pair in every slot, two bursts each, since the first
    // goes on at once. A decision that finds the queue full gets no burst,
    // and its block counts as late at its first pair. A line is a multiple
    // of 48 pairs, so only its block count is kept.
    localparam int FQ_BITS = 59;

    logic [FQ_BITS-1:0] fq_entry [3];
    logic [2:0]         fq_stale;
    logic [1:0]         fq_wr_ptr;
    logic [1:0]         fq_rd_ptr;
    logic [1:0]         fq_count;
    logic               fq_push;
    logic               fq_pop;
    logic [FQ_BITS-1:0] fq_head;

    assign fq_push = dec_valid && dec_fetch && fq_count != 2'd3;
    assign fq_head = fq_entry[fq_rd_ptr];

    always_ff @(posedge clk) begin
        if (fq_push) begin
            fq_entry[fq_wr_ptr] <= {dec_deck, dec_slot, dec_line, dec_block, dec_vx, dec_vy,
                                    dec_prev_parity, dec_line_pairs[9:4], dec_field_lines, dec_fs_base};
        end
        for (int i = 0; i < 3; i++) begin
            if (fq_push && fq_wr_ptr == 2'(i)) begin
                fq_stale[i] <= 1'b0;
            end else if (stale_hit(fq_entry[i][58:57], fq_entry[i][56:55])) begin
                fq_stale[i] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fq_wr_ptr <= '0;
            fq_rd_ptr <= '0;
            fq_count  <= '0;
        end else begin
            if (fq_push) begin
                fq_wr_ptr <= (fq_wr_ptr == 2'd2) ? 2'd0 : fq_wr_ptr + 2'd1;
            end
            if (fq_pop) begin
                fq_rd_ptr <= (fq_rd_ptr == 2'd2) ? 2'd0 : fq_rd_ptr + 2'd1;
            end
            fq_count <= fq_count + {1'd0, fq_push} - {1'd0, fq_pop};
        end
    end

    // ------------------------------------------------------------------
    // Address unit
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        ADDR_IDLE,
        ADDR_OFFSET,
        ADDR_CLAMP,
        ADDR_PUSH,
        ADDR_LINE0,
        ADDR_LINE1
    } addr_state_t;

    addr_state_t        addr_state;
    logic [1:0]         addr_deck;
    logic [1:0]         addr_slot;
    logic               addr_stale;
    logic [8:0]         addr_line;
    logic [5:0]         addr_block;
    logic [7:0]         addr_vx;
    logic [6:0]         addr_vy;
    logic               addr_parity;
    logic [9:0]         addr_line_pairs;
    logic [8:0]         addr_field_lines;
    logic [8:0]         addr_fs_base;
    logic signed [10:0] addr_row;
    logic signed [10:0] addr_pos;
    logic [8:0]         addr_m0;
    logic [8:0]         addr_m1;
    logic [7:0]         addr_w0_div;
    logic [1:0]         addr_w0_mod;
    logic [7:0]         addr_w0_high;
    logic [7:0]         addr_oc_high;
    logic [8:0]         ar_line;
    logic [7:0]         ar_word;

    logic               record_room;
    logic               record_push;
    logic               ar_done;

    logic               fetch_busy;

    assign fetch_busy = addr_state != ADDR_IDLE;
    assign axi_araddr = {addr_fs_base, addr_deck, addr_parity, ar_line, ar_word, 3'b000};
    assign ar_done    = axi_arvalid && axi_arready;

    // Line offset and block start, with g = 2 * (vx / 4)
    logic signed [10:0] row_comb;
    logic signed [10:0] pos_comb;

    assign row_comb = $signed({2'b00, addr_line}) + $signed({{5{addr_vy[6]}}, addr_vy[6:1]});
    assign pos_comb = $signed({1'b0, addr_block, 4'b0000}) + $signed({{4{addr_vx[7]}}, addr_vx[7:2], 1'b0});

    // Line clamps
    logic signed [10:0] row_next;
    logic [8:0]         last_line;
    logic [8:0]         m0_comb;
    logic [8:0]         m1_comb;

    assign row_next  = addr_row + 11'sd1;
    assign last_line = addr_field_lines - 9'd1;
    assign m0_comb   = addr_row[10] ? 9'd0 : ((addr_row[9:0] > {1'b0, last_line}) ? last_line : addr_row[8:0]);
    assign m1_comb   = row_next[10] ? 9'd0 : ((row_next[9:0] > {1'b0, last_line}) ? last_line : row_next[8:0]);

    // floor(pos / 3) as pos * 683 / 2048, exact for pos up to 766; the top
    // fraction bits give pos mod 3
    logic [9:0]  pos_abs;
    logic [19:0] pos_scaled;
    logic [5:0]  third_blocks;
    logic [9:0]  line_end_word;

    assign pos_abs    = addr_pos[10] ? 10'd0 : addr_pos[9:0];
    assign pos_scaled = {pos_abs, 9'd0} + {2'd0, pos_abs, 7'd0} + {4'd0, pos_abs, 5'd0}
                      + {6'd0, pos_abs, 3'd0} + {8'd0, pos_abs, 1'b0} + {10'd0, pos_abs};

    // L / 48 from L / 16, then w0 limit L / 3 - 7 and the word offset past it
    logic [9:0] blocks_scaled;

    assign blocks_scaled = {1'b0, addr_line_pairs[9:4], 3'b000} + {3'b000, addr_line_pairs[9:4], 1'b0}
                         + {4'b0000, addr_line_pairs[9:4]};
    assign third_blocks  = {1'b0, blocks_scaled[9:5]};
    assign line_end_word = addr_line_pairs - 10'd21;

    // Word choice
    logic       clamp_low;
    logic       clamp_high;
    logic [7:0] w0_comb;
    logic [7:0] oc_comb;

    assign clamp_low  = addr_pos[10];
    assign clamp_high = !clamp_low && (addr_w0_div > addr_w0_high);
    assign w0_comb    = clamp_low ? 8'd0 : (clamp_high ? addr_w0_high : addr_w0_div);
    assign oc_comb    = clamp_low ? addr_pos[7:0] : (clamp_high ? addr_oc_high : {6'd0, addr_w0_mod});

    assign record_push = (addr_state == ADDR_PUSH) && record_room;
    assign fq_pop      = (addr_state == ADDR_IDLE) && fq_count != 2'd0;

    always_ff @(posedge clk) begin
        if (fq_pop) begin
            {addr_deck, addr_slot, addr_line, addr_block, addr_vx, addr_vy, addr_parity} <= fq_head[58:24];
            addr_line_pairs  <= {fq_head[23:18], 4'd0};
            addr_field_lines <= fq_head[17:9];
            addr_fs_base     <= fq_head[8:0];
        end
        if (addr_state == ADDR_OFFSET) begin
            addr_row <= row_comb;
            addr_pos <= pos_comb;
        end
        if (addr_state == ADDR_CLAMP) begin
            addr_m0      <= m0_comb;
            addr_m1      <= m1_comb;
            addr_w0_div  <= pos_scaled[18:11];
            addr_w0_mod  <= {pos_scaled[10], !pos_scaled[10] && pos_scaled[9]};
            addr_w0_high <= {third_blocks[3:0], 4'd0} - 8'd7;
            addr_oc_high <= 8'(addr_pos[9:0] - line_end_word);
        end
        if (record_push) begin
            ar_line <= addr_m0;
            ar_word <= w0_comb;
        end
        if (addr_state == ADDR_LINE0 && ar_done) begin
            ar_line <= addr_m1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_state  <= ADDR_IDLE;
            addr_stale  <= 1'b0;
            axi_arvalid <= 1'b0;
        end else begin
            case (addr_state)
                ADDR_IDLE: begin
                    if (fq_pop) begin
                        addr_state <= ADDR_OFFSET;
                        addr_stale <= fq_stale[fq_rd_ptr] || stale_hit(fq_head[58:57], fq_head[56:55]);
                    end
                end
                ADDR_OFFSET: begin
                    addr_state <= ADDR_CLAMP;
                end
                ADDR_CLAMP: begin
                    addr_state <= ADDR_PUSH;
                end
                ADDR_PUSH: begin
                    if (record_room) begin
                        addr_state  <= ADDR_LINE0;
                        axi_arvalid <= 1'b1;
                    end
                end
                ADDR_LINE0: begin
                    if (ar_done) begin
                        if (addr_vy[0]) begin
                            addr_state <= ADDR_LINE1;
                        end else begin
                            addr_state  <= ADDR_IDLE;
                            axi_arvalid <= 1'b0;
                        end
                    end
                end
                ADDR_LINE1: begin
                    if (ar_done) begin
                        addr_state  <= ADDR_IDLE;
                        axi_arvalid <= 1'b0;
                    end
                end
                default: begin
                    addr_state <= ADDR_IDLE;
                end
            endcase
            if (fetch_busy && stale_hit(addr_deck, addr_slot)) begin
                addr_stale <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // In-order record of blocks in flight
    // ------------------------------------------------------------------

    // {deck, slot, odd, hx, hc, oc}; 32 entries cover a burst held for about
    // 400 clocks at one pair per clock
    logic [14:0] record_entry [32];
    logic [31:0] record_stale;
    logic [4:0]  record_wr_ptr;
    logic [4:0]  record_rd_ptr;
    logic [5:0]  record_count;
    logic        record_pop;
    logic [14:0] record_head;

    assign record_room = record_count != 6'd32;
    assign record_head = record_entry[record_rd_ptr];

    // Count and read pointer after this clock. The keep attribute holds
    // these as nets, and the pop's decrement is written out bit by bit, so
    // that record_pop meets only an AND and an XOR and never a carry chain.
    (* keep *) logic [5:0] count_kept;
    (* keep *) logic [4:0] rd_ptr_after;
    logic [5:0] count_low_zero;
    logic [5:0] count_next;

    assign count_kept   = record_count + {5'd0, record_push};
    assign rd_ptr_after = record_rd_ptr + 5'd1;

    always_comb begin
        count_low_zero[0] = 1'b1;
        for (int i = 1; i < 6; i++) begin
            count_low_zero[i] = count_low_zero[i - 1] && !count_kept[i - 1];
        end
        count_next = count_kept ^ (count_low_zero & {6{record_pop}});
    end

    always_ff @(posedge clk) begin
        if (record_push) begin
            record_entry[record_wr_ptr] <= {addr_deck, addr_slot, addr_vy[0], addr_vx[0], addr_vx[1], oc_comb};
        end
        for (int i = 0; i < 32; i++) begin
            if (record_push && record_wr_ptr == 5'(i)) begin
                record_stale[i] <= addr_stale || stale_hit(addr_deck, addr_slot);
            end else if (stale_hit(record_entry[i][14:13], record_entry[i][12:11])) begin
                record_stale[i] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_wr_ptr <= '0;
            record_rd_ptr <= '0;
            record_count  <= '0;
        end else begin
            if (record_push) begin
                record_wr_ptr <= record_wr_ptr + 5'd1;
            end
            if (record_pop) begin
                record_rd_ptr <= rd_ptr_after;
            end
            record_count <= count_next;
        end
    end

    // ------------------------------------------------------------------
    // Read data intake
    // ------------------------------------------------------------------

    logic        discard_beats;
    logic        intake_valid;
    logic        intake_taken;
    logic [1:0]  intake_deck;
    logic [1:0]  intake_slot;
    logic        intake_odd;
    logic        intake_hx;
    logic        intake_hc;
    logic [7:0]  intake_oc;
    logic        intake_stale;
    logic [3:0]  intake_beats;

    logic        take;
    logic        pop_ready;
    logic        pop_on_last;
    logic        taken_next;
    logic        intake_full;
    logic        intake_last;
    logic        intake_before_last;
    logic [3:0]  beat_total;
    logic [3:0]  beats_after;
    logic [2:0]  next_word_now;
    logic [2:0]  word_after;
    logic        compute_valid;
    logic        compute_take;
    logic        compute_issue;
    logic        intake_bank;
    logic        discard_next;
    logic        rready_next;

    assign beat_total  = intake_odd ? 4'd14 : 4'd7;
    assign intake_full = intake_beats == beat_total;
    assign intake_last = intake_beats == beat_total - 4'd1;
    assign intake_before_last = intake_beats == beat_total - 4'd2;
    assign beats_after = intake_beats + 4'd1;

    // axi_rready is registered as discard_beats or a valid intake block that
    // is not full, so outside the discard it already stands for both. The
    // pop conditions are registered from next-state values. Together this
    // leaves two gates between axi_rvalid and take or record_pop.
    assign take       = axi_rvalid && axi_rready && !discard_beats;
    assign record_pop = pop_ready || (pop_on_last && take);

    function automatic logic [2:0] beat_word(input logic [3:0] count);
        return (count >= 4'd7) ? 3'(count - 4'd7) : count[2:0];
    endfunction

    assign next_word_now = beat_word(intake_beats);
    assign word_after    = beat_word(beats_after);
    assign discard_next  = discard_beats && !ar_done;

    always_comb begin
        if (discard_next || record_pop) begin
            rready_next = 1'b1;
        end else if (take) begin
            rready_next = intake_valid && (beats_after != beat_total);
        end else begin
            rready_next = intake_valid && !intake_full;
        end
    end

    // Pop flags for the next clock. A pop clears both, because the new block
    // has no words yet.
    assign taken_next = intake_taken || compute_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_ready   <= 1'b0;
            pop_on_last <= 1'b0;
        end else begin
            pop_ready   <= !record_pop && (count_kept != 6'd0)
                         && (!intake_valid || (taken_next && (take ? intake_last : intake_full)));
            pop_on_last <= !record_pop && (count_kept != 6'd0) && intake_valid && taken_next
                         && (take ? intake_before_last : intake_last);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_beats <= 1'b1;
            axi_rready    <= 1'b0;
            intake_valid  <= 1'b0;
            intake_taken  <= 1'b0;
            intake_beats  <= '0;
            intake_bank   <= 1'b0;
        end else begin
            discard_beats <= discard_next;
            axi_rready    <= rready_next;
            if (record_pop) begin
                intake_valid <= 1'b1;
                intake_taken <= 1'b0;
                intake_beats <= '0;
                intake_bank  <= !intake_bank;
            end else begin
                if (take) begin
                    intake_beats <= beats_after;
                end
                if (compute_take) begin
                    intake_taken <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (record_pop) begin
            {intake_deck, intake_slot, intake_odd, intake_hx, intake_hc, intake_oc} <= record_head;
            intake_stale <= record_stale[record_rd_ptr] || stale_hit(record_head[14:13], record_head[12:11]);
        end else if (stale_hit(intake_deck, intake_slot)) begin
            intake_stale <= 1'b1;
        end
    end

    // Beat register, since the read data arrives late in the clock. The data
    // and the flags used only under beat_valid are loaded every clock, which
    // keeps axi_rvalid off their enables. The deck and slot are ports, so
    // they still wait for take.
    logic        beat_valid;
    logic [59:0] beat_data;
    logic        beat_error;
    logic        beat_second;
    logic [1:0]  beat_deck;
    logic [1:0]  beat_slot;
    logic        beat_stale;

    // Window word written by the beat and word to be read next, one-hot by
    // bank and word
    logic [13:0] beat_write;
    logic [13:0] read_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid  <= 1'b0;
            beat_write  <= '0;
            read_select <= 14'd1;
        end else begin
            beat_valid <= take;
            for (int b = 0; b < 2; b++) begin
                for (int w = 0; w < 7; w++) begin
                    beat_write[7 * b + w] <= take && intake_bank == 1'(b) && next_word_now == 3'(w);
                    if (record_pop) begin
                        read_select[7 * b + w] <= intake_bank != 1'(b) && w == 0;
                    end else if (take) begin
                        read_select[7 * b + w] <= intake_bank == 1'(b) && word_after == 3'(w);
                    end else begin
                        read_select[7 * b + w] <= intake_bank == 1'(b) && next_word_now == 3'(w);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        beat_data   <= axi_rdata[59:0];
        beat_error  <= axi_rresp != 2'b00;
        beat_second <= intake_odd && (intake_beats >= 4'd7);
        beat_stale  <= intake_stale || stale_hit(intake_deck, intake_slot);
        if (take) begin
            beat_deck <= intake_deck;
            beat_slot <= intake_slot;
        end
    end

    assign slot_error_valid = beat_valid && beat_error && !beat_stale;
    assign slot_error_deck  = beat_deck;
    assign slot_error_slot  = beat_slot;

    // Two windows of 7 words; the second line of an odd vy is averaged into the first
    logic [59:0]  window_word [2][7];
    logic [419:0] window;
    logic [59:0]  window_read;
    logic [59:0]  window_old;
    logic [59:0]  window_new;
    logic [41:0] mux_bank;

    // Old word for the average, read in the clock the beat is taken. The
    // second line reads a word at least 7 beats after the first line wrote
    // it, so the forward of a word written in the same clock only keeps the
    // register exact in every state.
    always_comb begin
        window_read = '0;
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 7; w++) begin
                if (read_select[7 * b + w]) begin
                    window_read = window_read | window_word[b][w];
                end
            end
        end
        if ((read_select & beat_write) != '0) begin
            window_read = window_new;
        end
    end

    always_ff @(posedge clk) begin
        window_old <= window_read;
    end

    always_comb begin
        for (int p = 0; p < 6; p++) begin
            window_new[10 * p +: 10] = beat_second
                ? 10'(({1'b0, window_old[10 * p +: 10]} + {1'b0, beat_data[10 * p +: 10]} + 11'd1) >> 1)
                : beat_data[10 * p +: 10];
        end
        for (int k = 0; k < 7; k++) begin
            for (int p = 0; p < 6; p++) begin
                window[60 * k + 10 * p +: 10] = window_word[mux_bank[6 * k + p]][k][10 * p +: 10];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 7; w++) begin
                if (beat_write[7 * b + w]) begin
                    window_word[b][w] <= window_new;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Interpolation steps
    // ------------------------------------------------------------------

    // Step w writes buffer word w: an even step computes pairs 3w/2 and 3w/2+1,
    // an odd step pair (3w+1)/2.
    logic [1:0]  compute_deck;
    logic [1:0]  compute_slot;
    logic        compute_hx;
    logic        compute_hc;
    logic [7:0]  compute_oc;
    logic        compute_stale;
    logic        compute_bank;
    logic [3:0]  compute_step;
    logic        compute_last;
    logic [2:0]  words_ready;

    // Taps of the step to be issued next
    logic [39:0] step_taps;
    logic [2:0]  step_need;

    assign compute_last = compute_step == 4'd10;

    always_comb begin
        if (!intake_taken) begin
            words_ready = 3'd7;
        end else if (intake_odd) begin
            words_ready = (intake_beats > 4'd7) ? 3'(intake_beats - 4'd7) : 3'd0;
        end else begin
            words_ready = intake_beats[2:0];
        end
    end

    assign compute_issue = compute_valid && (step_need < words_ready);
    assign compute_take  = intake_valid && !intake_taken && (!compute_valid || (compute_issue && compute_last));

    // Relative position to window pair, with the line-end rule: a position
    // before the window can only occur with w0 = 0, one past pair 20 only with
    // w0 = L / 3 - 7, so the line ends are the window's own ends
    function automatic logic [4:0] window_tap(input logic [7:0] position);
        if (position[7]) begin
            return {4'd0, position[0]};
        end else if (position > 8'd20) begin
            return 5'd19 + {4'd0, !position[0]};
        end else begin
            return position[4:0];
        end
    endfunction

    function automatic logic [2:0] tap_word(input logic [4:0] tap);
        logic [8:0] scaled;
        scaled = {tap, 3'b000} + {3'b000, tap, 1'b0} + {4'b0000, tap};
        return scaled[7:5];
    endfunction

    function automatic logic [3:0] step_pair(input logic [3:0] step);
        logic [5:0] triple;
        triple = {1'b0, step, 1'b0} + {2'b00, step} + {5'd0, step[0]};
        return triple[4:1];
    endfunction

    // Next step's taps: the following step of this block, or step 0 of the
    // intake block
    logic        next_new;
    logic [3:0]  next_step;
    logic [7:0]  next_oc;
    logic        next_hx;
    logic        next_hc;
    logic [7:0]  next_base;
    logic [7:0]  lane0_pos;
    logic [7:0]  lane1_pos;
    logic [4:0]  lane0_y0;
    logic [4:0]  lane0_y1;
    logic [4:0]  lane0_c0;
    logic [4:0]  lane0_c1;
    logic [4:0]  lane1_y0;
    logic [4:0]  lane1_y1;
    logic [4:0]  lane1_c0;
    logic [4:0]  lane1_c1;
    logic        next_lane1;
    logic [4:0]  need_y;
    logic [4:0]  need_c;
    logic [2:0]  need_y_word;
    logic [2:0]  need_c_word;

    assign next_new  = !compute_valid || compute_last;
    assign next_step = next_new ? 4'd0 : compute_step + 4'd1;
    assign next_oc   = next_new ? intake_oc : compute_oc;
    assign next_hx   = next_new ? intake_hx : compute_hx;
    assign next_hc   = next_new ? intake_hc : compute_hc;
    assign next_base = {4'd0, step_pair(next_step)} + next_oc;
    assign lane0_pos = next_base;
    assign lane1_pos = next_base + 8'd1;

    assign lane0_y0 = window_tap(lane0_pos + {7'd0, next_hc});
    assign lane0_y1 = window_tap(lane0_pos + {7'd0, next_hc} + 8'd1);
    assign lane0_c0 = window_tap(lane0_pos);
    assign lane0_c1 = window_tap(lane0_pos + 8'd2);
    assign lane1_y0 = window_tap(lane1_pos + {7'd0, next_hc});
    assign lane1_y1 = window_tap(lane1_pos + {7'd0, next_hc} + 8'd1);
    assign lane1_c0 = window_tap(lane1_pos);
    assign lane1_c1 = window_tap(lane1_pos + 8'd2);

    // Lane 1 is idle in odd steps and in step 10 (pair 16 does not exist)
    assign next_lane1  = !next_step[0] && next_step != 4'd10;
    assign need_y      = next_lane1 ? (next_hx ? lane1_y1 : lane1_y0) : (next_hx ? lane0_y1 : lane0_y0);
    assign need_c      = next_lane1 ? (next_hc ? lane1_c1 : lane1_c0) : (next_hc ? lane0_c1 : lane0_c0);
    assign need_y_word = tap_word(need_y);
    assign need_c_word = tap_word(need_c);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compute_valid <= 1'b0;
        end else if (compute_take) begin
            compute_valid <= 1'b1;
        end else if (compute_issue && compute_last) begin
            compute_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (compute_take) begin
            compute_deck  <= intake_deck;
            compute_slot  <= intake_slot;
            compute_hx    <= intake_hx;
            compute_hc    <= intake_hc;
            compute_oc    <= intake_oc;
            compute_bank  <= intake_bank;
            compute_stale <= intake_stale || stale_hit(intake_deck, intake_slot);
        end else if (stale_hit(compute_deck, compute_slot)) begin
            compute_stale <= 1'b1;
        end
        if (compute_take || compute_issue) begin
            compute_step     <= next_step;
            step_taps        <= {lane1_c1, lane1_c0, lane1_y1, lane1_y0, lane0_c1, lane0_c0, lane0_y1, lane0_y0};
            step_need        <= (need_y_word > need_c_word) ? need_y_word : need_c_word;
        end
    end

    assign slot_done_valid = compute_issue && compute_last && !compute_stale;
    assign slot_done_deck  = compute_deck;
    assign slot_done_slot  = compute_slot;

    // Window read one clock after issue, so that a beat taken in the issue clock
    // has been written
    logic        mux_valid;
    logic [7:0][20:0] mux_select;
    logic        mux_hx;
    logic        mux_hc;
    logic [3:0]  mux_step;
    logic [1:0]  mux_deck;
    logic [1:0]  mux_slot;
    logic        mux_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mux_valid <= 1'b0;
        end else begin
            mux_valid <= compute_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (compute_issue) begin
            mux_hx    <= compute_hx;
            mux_hc    <= compute_hc;
            mux_step  <= compute_step;
            mux_deck  <= compute_deck;
            mux_slot  <= compute_slot;
            mux_write <= !(compute_stale || stale_hit(compute_deck, compute_slot));
        end
    end

    // One-hot tap selects, 10 loads each
    // They are decoded every clock, not only at issue, because the pairs are
    // only written in the clock after an issue.
    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            mux_select[t] <= 21'd1 << step_taps[5 * t +: 5];
        end
    end

    // One bank select per 10-bit pair of each window word, 10 loads each
    // (with one per word, 60 loads, the select's buffer tree still left
    // +0.33 ns after placement in run 23). The keep attribute stops
    // synthesis from merging the copies.
    for (genvar k = 0; k < 7; k++) begin : g_mux_bank
        for (genvar p = 0; p < 6; p++) begin : g_pair
            (* keep *) always_ff @(posedge clk) begin
                if (compute_issue) begin
                    mux_bank[6 * k + p] <= compute_bank;
                end
            end
        end
    end

    logic [19:0] lane0_pair;
    logic [19:0] lane1_pair;
    logic [7:0]  carry_bits;

    doc_prev_interp u_lane0 (
        .clk       (clk),
        .window    (window),
        .select_y0 (mux_select[0]),
        .select_y1 (mux_select[1]),
        .select_c0 (mux_select[2]),
        .select_c1 (mux_select[3]),
        .half_x    (mux_hx),
        .half_c    (mux_hc),
        .pair      (lane0_pair)
    );

    doc_prev_interp u_lane1 (
        .clk       (clk),
        .window    (window),
        .select_y0 (mux_select[4]),
        .select_y1 (mux_select[5]),
        .select_c0 (mux_select[6]),
        .select_c1 (mux_select[7]),
        .half_x    (mux_hx),
        .half_c    (mux_hc),
        .pair      (lane1_pair)
    );

    // The lanes register their taps, so a pair is written a clock after the
    // window read. Every buffer write moves by that clock and the writes keep
    // their order. A slot is still reported done at its last issue, because
    // each read of it comes at least eight clocks after its word is written.
    logic        sum_valid;
    logic        sum_write;
    logic [3:0]  sum_step;
    logic [1:0]  sum_deck;
    logic [1:0]  sum_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= mux_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (mux_valid) begin
            sum_write <= mux_write;
            sum_step  <= mux_step;
            sum_deck  <= mux_deck;
            sum_slot  <= mux_slot;
        end
    end

    // Three pairs in two words; the middle pair straddles them
    always_ff @(posedge clk) begin
        if (sum_valid && !sum_step[0]) begin
            carry_bits <= lane1_pair[19:12];
        end
        if (sum_valid) begin
            buf_wr_addr <= {sum_deck, sum_slot, sum_step};
            buf_wr_data <= sum_step[0] ? {4'd0, lane0_pair, carry_bits} : {lane1_pair[11:0], lane0_pair};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_wr_en <= 1'b0;
        end else begin
            buf_wr_en <= sum_valid && sum_write;
        end
    end

endmodule
