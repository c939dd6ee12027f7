// Motion vector queue and fetch-point lookups.
// Vectors wait in an 8-entry queue and are numbered at its head from the last first.
// Fetch points wait in a 4-entry request queue, and the lookup of the oldest one takes
// one step a clock for at most 15 steps: it takes a first as the start of its field's
// run, discards a vector that is passed or below the needed one, uses the needed one or
// gives up. Between lookups passed vectors are discarded too, so a run of late vectors
// never holds up the fetch points behind it. Each deck keeps whether it is in the run,
// has left it or waits for its next field, and the index after its last lookup.
module doc_vector_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        field_started,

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

    localparam int REQ_BITS = 64;

    // Request queue
    // A lookup takes at most 16 clocks and each deck has a fetch point at
    // most once every 64 clocks, so four entries never overflow.
    logic [REQ_BITS-1:0] req_entry [4];
    logic [1:0]          req_wr_ptr;
    logic [1:0]          req_rd_ptr;
    logic [2:0]          req_count;
    logic                req_pop;
    logic [14:0]         req_line_blocks;
    logic [16:0]         req_index;
    logic                req_half;

    // A line is a multiple of 48 pairs, so only its block count is kept
    assign req_line_blocks = req_line * req_line_pairs[9:4];
    assign req_index       = {req_line_blocks + {9'd0, req_block}, req_deck};
    assign req_half        = {req_line, 1'b0} < {1'b0, req_field_lines};

    always_ff @(posedge clk) begin
        if (req_valid) begin
            req_entry[req_wr_ptr] <= {req_index, req_deck, req_line, req_block,
                                      req_field_bit, req_half, req_enable, req_slot, req_prev_parity,
                                      req_line_pairs[9:4], req_field_lines, req_fs_base};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_wr_ptr <= '0;
            req_rd_ptr <= '0;
            req_count  <= '0;
        end else begin
            if (req_valid) begin
                req_wr_ptr <= req_wr_ptr + 2'd1;
            end
            if (req_pop) begin
                req_rd_ptr <= req_rd_ptr + 2'd1;
            end
            req_count <= req_count + {2'd0, req_valid} - {2'd0, req_pop};
        end
    end

    // Oldest fetch point
    logic [1:0]  head_deck;
    logic [8:0]  head_line;
    logic [5:0]  head_block;
    logic        head_field_bit;
    logic        head_half;
    logic        head_enable;
    logic [1:0]  head_slot;
    logic        head_prev_parity;
    logic [5:0]  head_blocks;
    logic [8:0]  head_field_lines;
    logic [8:0]  head_fs_base;
    logic [16:0] head_index_entry;

    // The oldest fetch point as its lookup started, so that the steps read
    // registers rather than the request queue's read mux
    logic [16:0] head_needed;
    logic [1:0]  lookup_deck;
    logic        lookup_field_bit;
    logic        lookup_half;
    logic        lookup_enable;

    assign {head_index_entry, head_deck, head_line, head_block, head_field_bit,
            head_half, head_enable, head_slot, head_prev_parity,
            head_blocks, head_field_lines, head_fs_base} = req_entry[req_rd_ptr];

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
    // clock (a vector written in this clock included), so the lookup does not wait for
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

    // Head of the queue
    // A first that no lookup has taken waits. A vector behind a taken first is
    // in the run, with the index after the one before it; before the first
    // first since reset it has no index.
    localparam logic [1:0] DECK_WAIT = 2'd0;
    localparam logic [1:0] DECK_IN   = 2'd1;
    localparam logic [1:0] DECK_LEFT = 2'd2;

    logic        first_taken;
    logic        numbered;
    logic [16:0] index_next;
    logic [1:0]  deck_state  [4];
    logic [3:0]  deck_bit;
    logic [3:0]  deck_seen;
    logic [3:0]  deck_looked;
    logic [3:0]  deck_half;
    logic [16:0] deck_next   [4];
    logic        run_bit;

    logic        head_early;
    logic        head_pending;
    logic        head_orphan;
    logic        head_in_run;
    logic [16:0] head_index;
    logic [1:0]  head_owner;
    logic        run_open;
    logic        run_left;
    logic        head_passed;
    logic        head_awaited;

    // A vector that reaches the head before the block's first field start after
    // a core reset may belong to the field in progress, which is never processed
    assign head_early   = !vec_empty && !field_started;
    assign head_pending = !vec_empty && field_started && vec_head_first && !first_taken;
    assign head_orphan  = !vec_empty && field_started && !vec_head_first && !numbered;
    assign head_in_run  = !vec_empty && field_started && !head_pending && !head_orphan;
    assign head_index   = vec_head_first ? 17'd0 : index_next;
    assign head_owner   = head_index[1:0];
    // The vector after its deck's last lookup is awaited, and a lookup of
    // another deck leaves it for that deck; the ones before it are passed
    // Once a deck has left the run, the vectors of the decks that never
    // joined it are passed, and once no deck is in it, all of its vectors,
    // so a deck that never looks up cannot hold the next field's first back
    always_comb begin
        run_open = 1'b0;
        run_left = 1'b0;
        for (int d = 0; d < 4; d++) begin
            run_open = run_open || deck_state[d] == DECK_IN;
            run_left = run_left || deck_state[d] == DECK_LEFT;
        end
    end

    assign head_passed  = head_in_run && (!run_open || deck_state[head_owner] == DECK_LEFT
                        || (deck_state[head_owner] == DECK_WAIT && run_left)
                        || (deck_state[head_owner] == DECK_IN && deck_looked[head_owner]
                            && head_index < deck_next[head_owner]));
    assign head_awaited = head_owner != lookup_deck && deck_state[head_owner] == DECK_IN
                        && deck_looked[head_owner] && head_index == deck_next[head_owner];

    // Lookup steps
    // The first clock of a lookup moves its deck into its new field, when it
    // has one; the steps follow.
    logic        lookup_open;
    logic [3:0]  lookup_steps;
    logic        lookup_step;
    logic        new_field;
    logic        deck_in;
    logic [17:0] needed_gap;
    logic        gap_zero;
    logic        gap_below;
    logic [3:0]  joiners;
    logic [3:0]  behind;
    logic        field_seen;
    logic        take_first;
    logic        use_head;
    logic        lookup_took;
    logic        below_near;
    logic        discard_below;
    logic        discard_left;
    logic        discard;
    logic        conclude;

    assign lookup_step  = req_count != 3'd0 && lookup_open;
    assign new_field    = !deck_seen[head_deck] || head_field_bit != deck_bit[head_deck];
    assign deck_in      = deck_state[lookup_deck] == DECK_IN;
    assign needed_gap   = {1'b0, head_needed} - {1'b0, head_index};
    assign gap_zero     = needed_gap == 18'd0;
    assign gap_below    = !needed_gap[17] && !gap_zero;

    // Other decks whose last lookup was in the first or the second half of a
    // field with the looking deck's field bit. The bit keeps out a deck more
    // than half a field behind, which would otherwise count as ahead.
    always_comb begin
        for (int d = 0; d < 4; d++) begin
            joiners[d] = 2'(d) != lookup_deck && deck_seen[d] && deck_bit[d] == lookup_field_bit && deck_half[d];
            behind[d]  = 2'(d) != lookup_deck && deck_seen[d] && deck_bit[d] == lookup_field_bit && !deck_half[d];
        end
    end

    // A first is taken in the first half of a field that no other deck has
    // seen past its middle, by the deck's first lookup of the field or with
    // another deck in its first half. So a deck out of lock takes the next
    // field's first neither for its own field nor ahead of the others.
    assign field_seen   = deck_looked[lookup_deck] || joiners != 4'd0;
    assign take_first   = lookup_step && head_pending && lookup_half && behind == 4'd0
                        && (!deck_looked[lookup_deck] || joiners != 4'd0);
    // Only the deck that took the run's first in this lookup, or a deck at most
    // seven indices ahead of the head, discards below. A deck out of lock a
    // block or more ahead would otherwise discard the vectors of decks in lock
    // that have not yet made their first lookup of the field.
    assign below_near    = needed_gap[17:3] == 15'd0;
    assign use_head      = lookup_step && head_in_run && deck_in && gap_zero;
    assign discard_below = lookup_step && head_in_run && deck_in && gap_below && !head_awaited
                         && (lookup_took || below_near);

    // A deck that has left the run discards the vectors of the run at the head that no
    // deck of the run awaits, so a deck behind cannot hold back the next field's first
    assign discard_left  = lookup_step && head_in_run && deck_state[lookup_deck] == DECK_LEFT
                         && !head_awaited;
    assign discard       = !use_head && (head_early || head_orphan || head_passed
                         || discard_below || discard_left);
    assign conclude      = lookup_step && (use_head || lookup_steps == 4'd14
                         || !(take_first || head_early || head_orphan || head_passed
                              || discard_below || discard_left));

    assign vec_pop = discard || use_head;
    assign req_pop = conclude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_open  <= 1'b0;
            lookup_steps <= '0;
            head_needed      <= '0;
            lookup_deck      <= '0;
            lookup_field_bit <= 1'b0;
            lookup_half      <= 1'b0;
            lookup_enable    <= 1'b0;
            lookup_took      <= 1'b0;
            run_bit          <= 1'b0;
            first_taken  <= 1'b0;
            numbered     <= 1'b0;
            index_next   <= '0;
            deck_bit     <= '0;
            deck_seen    <= '0;
            deck_looked  <= '0;
            deck_half    <= '0;
            for (int d = 0; d < 4; d++) begin
                deck_state[d] <= DECK_WAIT;
                deck_next[d]  <= '0;
            end
        end else begin
            // Lookup start: the needed index and the deck's field
            if (req_count != 3'd0 && !lookup_open) begin
                lookup_open  <= 1'b1;
                lookup_steps <= '0;
                head_needed      <= head_index_entry;
                lookup_deck      <= head_deck;
                lookup_field_bit <= head_field_bit;
                lookup_half      <= head_half;
                lookup_enable    <= head_enable;
                lookup_took      <= 1'b0;

                // A waiting deck joins the run only at a field of the run's field bit
                if (new_field) begin
                    deck_seen[head_deck]   <= 1'b1;
                    deck_bit[head_deck]    <= head_field_bit;
                    deck_looked[head_deck] <= 1'b0;
                    if (deck_state[head_deck] != DECK_WAIT) begin
                        deck_state[head_deck] <= DECK_LEFT;
                    end else if (head_field_bit == run_bit) begin
                        deck_state[head_deck] <= DECK_IN;
                    end
                end
            end

            if (lookup_step) begin
                lookup_steps <= lookup_steps + 4'd1;
            end

            // A taken first puts the taking deck and the joiners into the run,
            // and the others wait
            if (take_first) begin
                first_taken <= 1'b1;
                lookup_took <= 1'b1;
                run_bit     <= lookup_field_bit;
                for (int d = 0; d < 4; d++) begin
                    if (2'(d) == lookup_deck || joiners[d]) begin
                        deck_state[d] <= DECK_IN;
                    end else begin
                        deck_state[d] <= DECK_WAIT;
                    end
                end
            end

            if (conclude) begin
                lookup_open                <= 1'b0;
                deck_looked[lookup_deck]    <= 1'b1;
                deck_half[lookup_deck]     <= lookup_half;
                deck_next[lookup_deck]     <= head_needed + 17'd4;
            end

            if (vec_pop && field_started) begin
                first_taken <= 1'b0;
                numbered    <= numbered || vec_head_first;
                index_next  <= (head_index == 17'h1ffff) ? head_index : head_index + 17'd1;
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
            dec_fetch          <= use_head && lookup_enable;
            evt_vector_realign <= take_first && field_seen;
            evt_vector_missing <= conclude && !use_head;
            evt_vector_dropped <= discard;
        end
    end

    // Loaded in every clock, so the clock after a conclusion holds its own
    always_ff @(posedge clk) begin
        dec_deck        <= head_deck;
        dec_slot        <= head_slot;
        dec_line        <= head_line;
        dec_block       <= head_block;
        dec_vx          <= vec_head[7:0];
        dec_vy          <= vec_head[14:8];
        dec_prev_parity <= head_prev_parity;
        dec_line_pairs  <= {head_blocks, 4'd0};
        dec_field_lines <= head_field_lines;
        dec_fs_base     <= head_fs_base;
    end

endmodule
