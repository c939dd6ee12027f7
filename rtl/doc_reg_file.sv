// Ring registers, status and counters on clk, with the core side of the ring handshake.
// A request from the ring node arrives through a synchronizer while the
// node's holding registers keep the address, direction and data stable. We
// do the read in the clock that sees it, hold the result with ack, and apply
// a write one clock later from registered strobes. ack falls once req is low.
module doc_reg_file #(
    parameter int NUM_DIRECTIONS = 15
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        req,
    input  logic [7:0]  hold_address,
    input  logic        hold_write,
    input  logic [31:0] hold_data,
    output logic        ack,
    output logic        ack_error,
    output logic [31:0] ack_data,

    input  logic        evt_deck_error,
    input  logic        evt_cadence_error,
    input  logic        evt_truncation,
    input  logic        evt_vector_realign,
    input  logic        evt_vector_missing,
    input  logic        evt_vector_dropped,
    input  logic        evt_axi_error,
    input  logic        evt_axi_late,
    input  logic [15:0] evt_repair_count,

    output logic        cfg_subst_enable,
    output logic        cfg_det_enable,
    output logic        cfg_prev_enable,
    output logic [9:0]  cfg_line_pairs,
    output logic [8:0]  cfg_field_lines,
    output logic [9:0]  cfg_det_threshold,
    output logic [9:0]  cfg_det_threshold_low,
    output logic [7:0]  cfg_hist_mask,
    output logic [7:0]  cfg_bias_above,
    output logic [7:0]  cfg_bias_prev,
    output logic [7:0]  cfg_bias_interp,
    output logic [3:0]  cfg_hyst_pairs,
    output logic [8:0]  cfg_fs_base,
    output logic [15:0] cfg_rf_align,
    output logic [11:0] cfg_stretch_before,
    output logic [11:0] cfg_stretch_after
);

    localparam logic [31:0] ID_VALUE = {16'h5D0C, 8'(NUM_DIRECTIONS), 8'h01};

    // Handshake
    logic req_sync;
    logic access;

    doc_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    assign access = req_sync && !ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (access) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    // Register state
    logic [2:0]  control;
    logic [9:0]  line_pairs;
    logic [8:0]  field_lines;
    logic [9:0]  det_threshold;
    logic [9:0]  det_threshold_low;
    logic [7:0]  hist_mask;
    logic [7:0]  bias_above;
    logic [7:0]  bias_prev;
    logic [7:0]  bias_interp;
    logic [3:0]  hyst_pairs;
    logic [8:0]  fs_base;
    logic [9:0]  deck_flag [4];
    logic [5:0]  status;
    logic [23:0] repairs [16];
    logic [15:0] errors [8];

    // Read decode
    logic [23:0] repair_word;
    logic [9:0]  deck_flag_selected;
    logic [10:0] deck_flag_word;
    logic [15:0] error_word;
    logic [31:0] read_value;
    logic        unmapped;

    assign repair_word = repairs[hold_address[3:0]];
    assign deck_flag_selected = deck_flag[hold_address[1:0]];
    assign deck_flag_word = {deck_flag_selected[9:7], 1'b0, deck_flag_selected[6:0]};
    assign error_word = errors[hold_address[2:0]];

    always_comb begin
        read_value = 32'd0;
        unmapped = 1'b0;
        case (hold_address)
            8'h00: read_value = ID_VALUE;
            8'h01: read_value = {29'd0, control};
            8'h02: read_value = {7'd0, field_lines, 6'd0, line_pairs};
            8'h03: read_value = {6'd0, det_threshold_low, 6'd0, det_threshold};
            8'h04: read_value = {24'd0, hist_mask};
            8'h05: read_value = {4'd0, hyst_pairs, bias_interp, bias_prev, bias_above};
            8'h06: read_value = {fs_base, 23'd0};
            8'h08, 8'h09, 8'h0A, 8'h0B: begin
                read_value = {21'd0, deck_flag_word};
            end
            8'h0F: read_value = {26'd0, status};
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
            8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F: begin
                read_value = {8'd0, repair_word};
            end
            8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27: begin
                read_value = {16'd0, error_word};
            end
            8'h2F: read_value = 32'd0;
            default: unmapped = 1'b1;
        endcase
    end

    // Response held for the ring side while ack is high
    always_ff @(posedge clk) begin
        if (access) begin
            ack_data <= read_value;
            ack_error <= unmapped;
        end
    end

    // Write strobes
    // Writes land one clock after the access. The holding registers are
    // still stable then, because the ring node loads them only with req low
    // and ack seen low, which is several ring clocks away even after a ring
    // reset.
    logic       write_access;
    logic       control_write;
    logic       geometry_write;
    logic       detect_write;
    logic       history_write;
    logic       select_write;
    logic       fs_base_write;
    logic [3:0] deck_flag_write;
    logic       status_write;
    logic       counter_clear;

    assign write_access = access && hold_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_write <= 1'b0;
            geometry_write <= 1'b0;
            detect_write <= 1'b0;
            history_write <= 1'b0;
            select_write <= 1'b0;
            fs_base_write <= 1'b0;
            deck_flag_write <= 4'd0;
            status_write <= 1'b0;
            counter_clear <= 1'b0;
        end else begin
            control_write <= write_access && (hold_address == 8'h01);
            geometry_write <= write_access && (hold_address == 8'h02);
            detect_write <= write_access && (hold_address == 8'h03);
            history_write <= write_access && (hold_address == 8'h04);
            select_write <= write_access && (hold_address == 8'h05);
            fs_base_write <= write_access && (hold_address == 8'h06);
            for (int deck = 0; deck < 4; deck++) begin
                deck_flag_write[deck] <= write_access && (hold_address == 8'h08 + 8'(deck));
            end
            status_write <= write_access && (hold_address == 8'h0F);
            counter_clear <= write_access && (hold_address == 8'h2F) && hold_data[0];
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 3'b111;
        end else if (control_write) begin
            control <= hold_data[2:0];
        end
    end

    // GEOMETRY
    logic geometry_clk;

    doc_clock_gate u_geometry_gate (
        .clk         (clk),
        .enable      (geometry_write),
        .test_enable (test_mode),
        .gated_clk   (geometry_clk)
    );

    always_ff @(posedge geometry_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_pairs <= 10'd720;
            field_lines <= 9'd312;
        end else begin
            line_pairs <= hold_data[9:0];
            field_lines <= hold_data[24:16];
        end
    end

    // DETECT
    logic detect_clk;

    doc_clock_gate u_detect_gate (
        .clk         (clk),
        .enable      (detect_write),
        .test_enable (test_mode),
        .gated_clk   (detect_clk)
    );

    always_ff @(posedge detect_clk or negedge rst_n) begin
        if (!rst_n) begin
            det_threshold <= 10'h040;
            det_threshold_low <= 10'h020;
        end else begin
            det_threshold <= hold_data[9:0];
            det_threshold_low <= hold_data[25:16];
        end
    end

    // HISTORY
    logic history_clk;

    doc_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (history_write),
        .test_enable (test_mode),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_mask <= 8'h0F;
        end else begin
            hist_mask <= hold_data[7:0];
        end
    end

    // SELECT
    logic select_clk;

    doc_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_write),
        .test_enable (test_mode),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            bias_above <= 8'd0;
            bias_prev <= 8'd0;
            bias_interp <= 8'd0;
            hyst_pairs <= 4'd3;
        end else begin
            bias_above <= hold_data[7:0];
            bias_prev <= hold_data[15:8];
            bias_interp <= hold_data[23:16];
            hyst_pairs <= hold_data[27:24];
        end
    end

    // FS_BASE
    logic fs_base_clk;

    doc_clock_gate u_fs_base_gate (
        .clk         (clk),
        .enable      (fs_base_write),
        .test_enable (test_mode),
        .gated_clk   (fs_base_clk)
    );

    always_ff @(posedge fs_base_clk or negedge rst_n) begin
        if (!rst_n) begin
            fs_base <= 9'd0;
        end else begin
            fs_base <= hold_data[31:23];
        end
    end

    // DECK_FLAG0 to DECK_FLAG3
    for (genvar deck = 0; deck < 4; deck++) begin : g_deck_flag
        logic       deck_flag_clk;
        logic [9:0] flags;

        doc_clock_gate u_deck_flag_gate (
            .clk         (clk),
            .enable      (deck_flag_write[deck]),
            .test_enable (test_mode),
            .gated_clk   (deck_flag_clk)
        );

        always_ff @(posedge deck_flag_clk or negedge rst_n) begin
            if (!rst_n) begin
                flags <= 10'd0;
            end else begin
                flags <= {hold_data[10:8], hold_data[6:0]};
            end
        end

        assign deck_flag[deck] = flags;

        assign cfg_rf_align[4*deck+3:4*deck] = deck_flag[deck][3:0];
        assign cfg_stretch_before[3*deck+2:3*deck] = deck_flag[deck][6:4];
        assign cfg_stretch_after[3*deck+2:3*deck] = deck_flag[deck][9:7];
    end

    // STATUS
    // A bit that is set and cleared in the same clock stays set.
    logic [5:0] status_set;

    assign status_set = {evt_truncation, evt_axi_late, evt_axi_error,
                         evt_vector_missing, evt_cadence_error, evt_deck_error};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 6'd0;
        end else begin
            status <= (status & ~({6{status_write}} & hold_data[5:0])) | status_set;
        end
    end

    // Repair counters, one per deck and source
    // At most one count enable is high in a clock, so the sixteen counters
    // share one incrementer, which reads its counter through an AND-OR, and
    // each has only its own clock gate. A clear opens every gate and wins
    // over the event.
    logic [23:0] repair_counting;
    logic [2:0]  repair_carry;
    logic [23:0] repair_next;

    // The incrementer works in four 6-bit pieces. The carries into bits 6, 12
    // and 18 are taken from each counter's own low bits and read out like the
    // count, because synthesis otherwise makes one 24-bit ripple of it.
    always_comb begin
        repair_counting = 24'd0;
        repair_carry = 3'd0;
        for (int index = 0; index < 16; index++) begin
            repair_counting = repair_counting | (repairs[index] & {24{evt_repair_count[index]}});
            repair_carry[0] = repair_carry[0] | (evt_repair_count[index] && &repairs[index][5:0]);
            repair_carry[1] = repair_carry[1] | (evt_repair_count[index] && &repairs[index][11:0]);
            repair_carry[2] = repair_carry[2] | (evt_repair_count[index] && &repairs[index][17:0]);
        end
    end

    always_comb begin
        if (counter_clear) begin
            repair_next = 24'd0;
        end else begin
            repair_next[5:0]   = repair_counting[5:0] + 6'd1;
            repair_next[11:6]  = repair_counting[11:6] + 6'(repair_carry[0]);
            repair_next[17:12] = repair_counting[17:12] + 6'(repair_carry[1]);
            repair_next[23:18] = repair_counting[23:18] + 6'(repair_carry[2]);
        end
    end

    for (genvar index = 0; index < 16; index++) begin : g_repairs
        logic        counter_clk;
        logic [23:0] value;

        doc_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (evt_repair_count[index] || counter_clear),
            .test_enable (test_mode),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 24'd0;
            end else begin
                value <= repair_next;
            end
        end

        assign repairs[index] = value;
    end

    // Error counters, DECK_ERRORS to TRUNCATIONS
    logic [7:0] error_event;

    assign error_event = {evt_truncation, evt_axi_late, evt_axi_error, evt_vector_dropped,
                          evt_vector_missing, evt_vector_realign, evt_cadence_error,
                          evt_deck_error};

    for (genvar index = 0; index < 8; index++) begin : g_errors
        logic        counter_clk;
        logic [15:0] value;

        doc_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (error_event[index] || counter_clear),
            .test_enable (test_mode),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 16'd0;
            end else if (counter_clear) begin
                value <= 16'd0;
            end else begin
                value <= value + 16'd1;
            end
        end

        assign errors[index] = value;
    end

    // Configuration outputs
    assign cfg_subst_enable = control[0];
    assign cfg_det_enable = control[1];
    assign cfg_prev_enable = control[2];
    assign cfg_line_pairs = line_pairs;
    assign cfg_field_lines = field_lines;
    assign cfg_det_threshold = det_threshold;
    assign cfg_det_threshold_low = det_threshold_low;
    assign cfg_hist_mask = hist_mask;
    assign cfg_bias_above = bias_above;
    assign cfg_bias_prev = bias_prev;
    assign cfg_bias_interp = bias_interp;
    assign cfg_hyst_pairs = hyst_pairs;
    assign cfg_fs_base = fs_base;

endmodule
