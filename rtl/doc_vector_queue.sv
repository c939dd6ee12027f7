// Motion vector queue and fetch-point matching.
// Vectors wait in an 8-entry queue, and fetch points wait in a 4-entry request
// queue in arrival order. For the oldest fetch point the matcher looks at the head
// vector once a clock: it discards it (rules 1 and 2), uses it (rule 3) or gives up
// (rule 4), so a run of discards takes one clock each and delays later fetch points
// instead of the video. A decision that needs a fetch waits until the fetch engine
// is free, unless the request queue is full, in which case the fetch is dropped.
module doc_vector_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        mv_valid,
    output logic        mv_ready,
    input  logic [15:0] mv_data,

    input  logic        req_valid,
    input  logic [1:0]  req_deck,
    input  logic [8:0]  req_line,
    input  logic [5:0]  req_block,
    input  logic        req_field_bit,
    input  logic        req_enable,
    input  logic [1:0]  req_slot,
    input  logic        req_prev_parity,
    input  logic [9:0]  req_line_pairs,
    input  logic [8:0]  req_field_lines,
    input  logic [8:0]  req_fs_base,

    input  logic        fetch_busy,
    output logic        dec_valid,
    output logic        dec_fetch,
    output logic [1:0]  dec_deck,
    output logic [1:0]  dec_slot,
    output logic [8:0]  dec_line,
    output logic [5:0]  dec_block,
    output logic [7:0]  dec_vx,
    output logic [6:0]  dec_vy,
    output logic        dec_prev_parity,
    output logic [9:0]  dec_line_pairs,
    output logic [8:0]  dec_field_lines,
    output logic [8:0]  dec_fs_base,

    output logic        evt_vector_realign,
    output logic        evt_vector_missing,
    output logic        evt_vector_dropped
);

    localparam int REQ_BITS = 67;

    // Request queue
    logic [REQ_BITS-1:0] req_entry [4];
    logic [1:0]          req_wr_ptr;
    logic [1:0]          req_rd_ptr;
    logic [2:0]          req_count;
    logic                req_full;
    logic                req_push;
    logic                req_pop;
    logic [14:0]         req_line_blocks;
    logic [16:0]         req_index;

    assign req_full        = req_count == 3'd4;
    assign req_push        = req_valid && !req_full;
    assign req_line_blocks = req_line * req_line_pairs[9:4];
    assign req_index       = {req_line_blocks + {9'd0, req_block}, req_deck};

    always_ff @(posedge clk) begin
        if (req_push) begin
            req_entry[req_wr_ptr] <= {req_index, req_deck, req_line, req_block,
                                      req_field_bit, req_enable, req_slot,
                                      req_prev_parity, req_line_pairs,
                                      req_field_lines, req_fs_base};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_wr_ptr <= '0;
            req_rd_ptr <= '0;
            req_count  <= '0;
        end else begin
            if (req_push) begin
                req_wr_ptr <= req_wr_ptr + 2'd1;
            end
            if (req_pop) begin
                req_rd_ptr <= req_rd_ptr + 2'd1;
            end
            req_count <= req_count + {2'd0, req_push} - {2'd0, req_pop};
        end
    end

    // Oldest fetch point
    logic [16:0] head_needed;
    logic [1:0]  head_deck;
    logic [8:0]  head_line;
    logic [5:0]  head_block;
    logic        head_field_bit;
    logic        head_enable;
    logic [1:0]  head_slot;
    logic        head_prev_parity;
    logic [9:0]  head_line_pairs;
    logic [8:0]  head_field_lines;
    logic [8:0]  head_fs_base;

    assign {head_needed, head_deck, head_line, head_block, head_field_bit,
            head_enable, head_slot, head_prev_parity, head_line_pairs,
            head_field_lines, head_fs_base} = req_entry[req_rd_ptr];

    // Vector queue
    logic [15:0] vec_entry [8];
    logic [2:0]  vec_wr_ptr;
    logic [2:0]  vec_rd_ptr;
    logic [3:0]  vec_count;
    logic [3:0]  vec_count_next;
    logic [3:0]  vec_count_pushed;
    logic        vec_push;
    logic        vec_pop;
    logic [15:0] vec_head;
    logic        vec_empty;
    logic [2:0]  vec_rd_ptr_step;
    logic        first_stay;
    logic        first_step;
    logic        vec_head_first;

    assign vec_push         = mv_valid && mv_ready;
    assign vec_count_pushed = vec_count + {3'd0, vec_push};
    assign vec_count_next   = vec_count_pushed - {3'd0, vec_pop};
    assign vec_head         = vec_entry[vec_rd_ptr];
    assign vec_empty        = vec_count == 4'd0;

    always_ff @(posedge clk) begin
        if (vec_push) begin
            vec_entry[vec_wr_ptr] <= mv_data;
        end
    end

    // Head first bit
    // We register the first bit of the entry that the read pointer will point at next
    // clock (a vector written in this clock included), so the matcher does not wait for
    // the read mux. It is loaded every clock and has no reset, like the entries.
    assign vec_rd_ptr_step = vec_rd_ptr + 3'd1;
    assign first_stay      = (vec_push && vec_wr_ptr == vec_rd_ptr) ? mv_data[15] : vec_entry[vec_rd_ptr][15];
    assign first_step      = (vec_push && vec_wr_ptr == vec_rd_ptr_step) ? mv_data[15] : vec_entry[vec_rd_ptr_step][15];

    always_ff @(posedge clk) begin
        vec_head_first <= vec_pop ? first_step : first_stay;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_wr_ptr <= '0;
            vec_rd_ptr <= '0;
            vec_count  <= '0;
            mv_ready   <= 1'b0;
        end else begin
            if (vec_push) begin
                vec_wr_ptr <= vec_wr_ptr + 3'd1;
            end
            if (vec_pop) begin
                vec_rd_ptr <= vec_rd_ptr + 3'd1;
            end
            vec_count <= vec_count_next;

            // The pop decision comes late, so it only picks between the two
            // ready values that the count and the push give
            mv_ready  <= vec_pop ? vec_count_pushed != 4'd9 : vec_count_pushed != 4'd8;
        end
    end

    // Matching step
    logic        match_active;
    logic        match_phase1;
    logic        match_discarded;
    logic        field_started;
    logic        field_bit;
    logic        field_bound;
    logic [16:0] index_next;

    logic        go;
    logic        phase1;
    logic [16:0] head_index;
    logic        this_field;
    logic        unbound;
    logic        rule1_skip;
    logic        index_low;
    logic        index_match;
    logic        discard;
    logic        use_head;
    logic        conclude;
    logic        realign;

    assign go          = (req_count != 3'd0) && (!(fetch_busy || (dec_valid && dec_fetch)) || req_full);
    assign phase1      = match_active ? match_phase1 : (!field_started || head_field_bit != field_bit);
    assign head_index  = vec_head_first ? 17'd0 : index_next;
    assign this_field  = !vec_head_first || phase1;
    assign unbound     = !phase1 && !field_bound;
    assign rule1_skip  = phase1 && !vec_head_first;
    assign index_low   = head_index < head_needed;
    assign index_match = head_index == head_needed;

    // A first of the next field is left at the head for its own field. A field that found
    // no first at its first fetch point has no vectors, and the queue is left untouched
    // until the next field's first fetch point.
    assign discard  = go && !vec_empty && !unbound && this_field && (rule1_skip || index_low);
    assign use_head = go && !vec_empty && !unbound && this_field && !rule1_skip && index_match;
    assign conclude = go && (vec_empty || unbound || !this_field || (!rule1_skip && !index_low));

    // Realign uses match_phase1 directly (phase1 equals it while a match is active),
    // so synthesis does not fold it into the discard compare.
    assign realign  = go && !vec_empty && match_active && match_phase1 && match_discarded && vec_head_first;

    assign vec_pop  = discard || use_head;
    assign req_pop  = conclude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_active    <= 1'b0;
            match_phase1    <= 1'b0;
            match_discarded <= 1'b0;
            field_started   <= 1'b0;
            field_bit       <= 1'b0;
            field_bound     <= 1'b0;
            index_next      <= '0;
        end else begin
            if (go) begin
                if (!match_active) begin
                    field_started <= 1'b1;
                    field_bit     <= head_field_bit;
                end
                if (phase1) begin
                    field_bound <= !vec_empty && vec_head_first;
                end
                match_active    <= !conclude;
                match_phase1    <= phase1 && !vec_head_first;
                match_discarded <= (match_active && match_discarded) || discard;
            end
            if (vec_pop) begin
                index_next <= (head_index == 17'h1ffff) ? head_index : head_index + 17'd1;
            end
        end
    end

    // Decision and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid          <= 1'b0;
            dec_fetch          <= 1'b0;
            evt_vector_realign <= 1'b0;
            evt_vector_missing <= 1'b0;
            evt_vector_dropped <= 1'b0;
        end else begin
            dec_valid          <= conclude;
            dec_fetch          <= use_head && head_enable;
            evt_vector_realign <= realign;
            evt_vector_missing <= conclude && !use_head;
            evt_vector_dropped <= discard;
        end
    end

    always_ff @(posedge clk) begin
        if (conclude) begin
            dec_deck        <= head_deck;
            dec_slot        <= head_slot;
            dec_line        <= head_line;
            dec_block       <= head_block;
            dec_vx          <= vec_head[7:0];
            dec_vy          <= vec_head[14:8];
            dec_prev_parity <= head_prev_parity;
            dec_line_pairs  <= head_line_pairs;
            dec_field_lines <= head_field_lines;
            dec_fs_base     <= head_fs_base;
        end
    end

endmodule
