// Substitute selection with hysteresis and a four-step crossfade, one pair per clock.
// The loop is exactly four stages (cost, state, blend products, sum) because each deck's
// output luma is the left neighbour in the cost stage of its next pair four clocks later.
// Per-deck state and left luma are written in the sum stage and kept across bubbles.
module doc_selector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic [1:0]  in_deck,
    input  logic        in_line_start,
    input  logic        in_sof,
    input  logic [19:0] in_above,
    input  logic        in_above_ok,
    input  logic [19:0] in_prev,
    input  logic        in_prev_ok,
    input  logic [19:0] in_centre,
    input  logic [19:0] interp,
    input  logic        interp_ok,
    input  logic        drop,
    input  logic [31:0] bank_bias_above,
    input  logic [31:0] bank_bias_prev,
    input  logic [31:0] bank_bias_interp,
    input  logic [15:0] bank_hyst_pairs,
    output logic        out_valid,
    output logic [1:0]  out_deck,
    output logic        out_sof,
    output logic        out_substituted,
    output logic [1:0]  out_event_src,
    output logic [19:0] out_pair
);

    // Candidate registers
    logic        cand_valid;
    logic [1:0]  cand_deck;
    logic        cand_line_start;
    logic        cand_sof;
    logic [19:0] cand_above;
    logic [19:0] cand_prev;
    logic [1:0]  cand_ok;
    logic [19:0] cand_centre;
    logic [7:0]  cand_bias [3];
    logic [3:0]  cand_hyst;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_ok    <= '0;
        end else begin
            cand_valid <= in_valid;
            cand_ok    <= {in_prev_ok, in_above_ok};
        end
    end

    always_ff @(posedge clk) begin
        cand_deck       <= in_deck;
        cand_line_start <= in_line_start;
        cand_sof        <= in_sof;
        cand_above      <= in_above;
        cand_prev       <= in_prev;
        cand_centre     <= in_centre;
        cand_bias[0]    <= bank_bias_above[8*in_deck +: 8];
        cand_bias[1]    <= bank_bias_prev[8*in_deck +: 8];
        cand_bias[2]    <= bank_bias_interp[8*in_deck +: 8];
        cand_hyst       <= bank_hyst_pairs[4*in_deck +: 4];
    end

    // Per-deck state, written in the sum stage
    logic [9:0]  deck_left [4];
    logic        deck_active [4];
    logic [1:0]  deck_src [4];
    logic [3:0]  deck_count [4];
    logic [1:0]  deck_fade [4];

    // Stage 1: cost against the left neighbour
    logic [9:0]  left;
    logic [9:0]  cand_y [3];
    logic [10:0] cost [3];

    assign left      = deck_left[cand_deck];
    assign cand_y[0] = cand_above[9:0];
    assign cand_y[1] = cand_prev[9:0];
    assign cand_y[2] = interp[9:0];

    for (genvar s = 0; s < 3; s++) begin : g_cost
        logic [11:0] rising;
        logic [11:0] falling;

        assign rising  = 12'(cand_y[s]) - 12'(left) + 12'(cand_bias[s]);
        assign falling = 12'(left) - 12'(cand_y[s]) + 12'(cand_bias[s]);

        assign cost[s] = cand_line_start    ? 11'(cand_bias[s])
                       : cand_y[s] >= left ? rising[10:0]
                       :                     falling[10:0];
    end

    logic        state_valid;
    logic [1:0]  state_deck;
    logic        state_line_start;
    logic        state_sof;
    logic [10:0] state_cost [3];
    logic [2:0]  state_ok;
    logic [19:0] state_pair [3];
    logic [19:0] state_centre;
    logic [3:0]  state_hyst;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_valid <= 1'b0;
            state_ok    <= '0;
        end else begin
            state_valid <= cand_valid;
            state_ok    <= {interp_ok, cand_ok};
        end
    end

    always_ff @(posedge clk) begin
        state_deck       <= cand_deck;
        state_line_start <= cand_line_start;
        state_sof        <= cand_sof;
        state_cost[0]    <= cost[0];
        state_cost[1]    <= cost[1];
        state_cost[2]    <= cost[2];
        state_pair[0]    <= cand_above;
        state_pair[1]    <= cand_prev;
        state_pair[2]    <= interp;
        state_centre     <= cand_centre;
        state_hyst       <= cand_hyst;
    end

    // Stage 2: best candidate and the deck's next state
    logic       active;
    logic [1:0] src;
    logic [3:0] count;
    logic [1:0] fade;
    logic       src_ok;
    logic       any_ok;
    logic [1:0] best;
    logic       hold_expired;

    assign active = state_line_start ? 1'b0 : deck_active[state_deck];
    assign src    = state_line_start ? 2'd0 : deck_src[state_deck];
    assign count  = state_line_start ? 4'd0 : deck_count[state_deck];
    assign fade   = state_line_start ? 2'd0 : deck_fade[state_deck];
    assign src_ok = src != 2'd3 && state_ok[src];
    assign any_ok = |state_ok;

    // Least cost, a tie goes to the lower source
    logic above_least;
    logic prev_least;

    assign above_least = state_ok[0]
                      && (!state_ok[1] || state_cost[0] <= state_cost[1])
                      && (!state_ok[2] || state_cost[0] <= state_cost[2]);
    assign prev_least  = state_ok[1] && (!state_ok[2] || state_cost[1] <= state_cost[2]);
    assign best        = above_least ? 2'd0 : prev_least ? 2'd1 : 2'd2;

    assign hold_expired = 5'(count) + 5'd1 >= 5'(state_hyst);

    logic       next_active;
    logic [1:0] next_src;
    logic [3:0] next_count;
    logic [1:0] next_fade;
    logic [2:0] weight;
    logic       substituted;
    logic [1:0] event_src;

    always_comb begin
        next_active = 1'b0;
        next_src    = src;
        next_count  = 4'd0;
        next_fade   = 2'd0;
        weight      = 3'd0;
        substituted = 1'b0;
        event_src   = 2'd0;

        if (drop && !any_ok) begin
            // No candidate, the original counts as source 3
            event_src = 2'd3;
        end else if (drop) begin
            next_active = 1'b1;
            next_fade   = 2'd3;
            weight      = 3'd4;
            substituted = 1'b1;
            if (!active || !src_ok) begin
                next_src = best;
            end else if (best == src) begin
                next_count = 4'd0;
            end else if (hold_expired) begin
                next_src = best;
            end else begin
                next_count = count + 4'd1;
            end
            event_src = next_src;
        end else if (fade != 2'd0 && src_ok) begin
            // Crossfade back to the original
            next_fade   = fade - 2'd1;
            weight      = {1'b0, fade};
            substituted = 1'b1;
            event_src   = src;
        end
    end

    logic        blend_valid;
    logic [1:0]  blend_deck;
    logic        blend_sof;
    logic        blend_substituted;
    logic [1:0]  blend_event_src;
    logic [2:0]  blend_weight;
    logic [19:0] blend_pair [3];
    logic [19:0] blend_centre;
    logic        blend_active;
    logic [1:0]  blend_src;
    logic [3:0]  blend_count;
    logic [1:0]  blend_fade;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blend_valid       <= 1'b0;
            blend_substituted <= 1'b0;
            blend_event_src   <= '0;
            blend_weight      <= '0;
            blend_active      <= 1'b0;
            blend_src         <= '0;
            blend_count       <= '0;
            blend_fade        <= '0;
        end else begin
            blend_valid       <= state_valid;
            blend_substituted <= substituted;
            blend_event_src   <= event_src;
            blend_weight      <= weight;
            blend_active      <= next_active;
            blend_src         <= next_src;
            blend_count       <= next_count;
            blend_fade        <= next_fade;
        end
    end

    always_ff @(posedge clk) begin
        blend_deck    <= state_deck;
        blend_sof     <= state_sof;
        blend_pair[0] <= state_pair[0];
        blend_pair[1] <= state_pair[1];
        blend_pair[2] <= state_pair[2];
        blend_centre  <= state_centre;
    end

    // Stage 3: substitute and the two products w * S and (4 - w) * O
    logic [19:0] substitute;
    logic [11:0] substitute_part_y;
    logic [11:0] substitute_part_c;
    logic [11:0] original_part_y;
    logic [11:0] original_part_c;

    assign substitute = blend_src == 2'd0 ? blend_pair[0]
                      : blend_src == 2'd1 ? blend_pair[1]
                      :                     blend_pair[2];

    function automatic logic [11:0] scale(logic [9:0] value, logic [2:0] factor);
        logic [11:0] triple;
        triple = 12'(value) + {1'b0, value, 1'b0};
        case (factor)
            3'd1:    return 12'(value);
            3'd2:    return {1'b0, value, 1'b0};
            3'd3:    return triple;
            3'd4:    return {value, 2'b00};
            default: return 12'd0;
        endcase
    endfunction

    assign substitute_part_y = scale(substitute[9:0], blend_weight);
    assign substitute_part_c = scale(substitute[19:10], blend_weight);
    assign original_part_y   = scale(blend_centre[9:0], 3'd4 - blend_weight);
    assign original_part_c   = scale(blend_centre[19:10], 3'd4 - blend_weight);

    logic        sum_valid;
    logic [1:0]  sum_deck;
    logic        sum_sof;
    logic        sum_substituted;
    logic [1:0]  sum_event_src;
    logic [11:0] sum_substitute_y;
    logic [11:0] sum_substitute_c;
    logic [11:0] sum_original_y;
    logic [11:0] sum_original_c;
    logic        sum_active;
    logic [1:0]  sum_src;
    logic [3:0]  sum_count;
    logic [1:0]  sum_fade;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid       <= 1'b0;
            sum_substituted <= 1'b0;
            sum_event_src   <= '0;
            sum_active      <= 1'b0;
            sum_src         <= '0;
            sum_count       <= '0;
            sum_fade        <= '0;
        end else begin
            sum_valid       <= blend_valid;
            sum_substituted <= blend_substituted;
            sum_event_src   <= blend_event_src;
            sum_active      <= blend_active;
            sum_src         <= blend_src;
            sum_count       <= blend_count;
            sum_fade        <= blend_fade;
        end
    end

    always_ff @(posedge clk) begin
        sum_deck         <= blend_deck;
        sum_sof          <= blend_sof;
        sum_substitute_y <= substitute_part_y;
        sum_substitute_c <= substitute_part_c;
        sum_original_y   <= original_part_y;
        sum_original_c   <= original_part_c;
    end

    // Stage 4: sum and round, back to the deck's state
    logic [11:0] total_y;
    logic [11:0] total_c;

    assign total_y = sum_substitute_y + sum_original_y + 12'd2;
    assign total_c = sum_substitute_c + sum_original_c + 12'd2;

    for (genvar d = 0; d < 4; d++) begin : g_deck
        logic       deck_clk;
        logic [9:0] left_luma;
        logic       saved_active;
        logic [1:0] saved_src;
        logic [3:0] saved_count;
        logic [1:0] saved_fade;

        doc_clock_gate u_gate (
            .clk         (clk),
            .enable      (sum_valid && sum_deck == 2'(d)),
            .test_enable (test_mode),
            .gated_clk   (deck_clk)
        );

        always_ff @(posedge deck_clk or negedge rst_n) begin
            if (!rst_n) begin
                saved_active <= 1'b0;
                saved_src    <= '0;
                saved_count  <= '0;
                saved_fade   <= '0;
            end else begin
                saved_active <= sum_active;
                saved_src    <= sum_src;
                saved_count  <= sum_count;
                saved_fade   <= sum_fade;
            end
        end

        always_ff @(posedge deck_clk) begin
            left_luma <= total_y[11:2];
        end

        assign deck_left[d]   = left_luma;
        assign deck_active[d] = saved_active;
        assign deck_src[d]    = saved_src;
        assign deck_count[d]  = saved_count;
        assign deck_fade[d]   = saved_fade;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid       <= 1'b0;
            out_substituted <= 1'b0;
            out_event_src   <= '0;
        end else begin
            out_valid       <= sum_valid;
            out_substituted <= sum_substituted;
            out_event_src   <= sum_event_src;
        end
    end

    always_ff @(posedge clk) begin
        out_deck <= sum_deck;
        out_sof  <= sum_sof;
        out_pair <= {total_c[11:2], total_y[11:2]};
    end

endmodule
