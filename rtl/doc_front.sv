// Video front end: capture, sequencer, windows and the eight line stores
module doc_front #(
    parameter int NUM_DIRECTIONS = 15
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        cap_valid,
    input  logic [23:0] cap_data,
    input  logic [9:0]  cfg_line_pairs,
    input  logic [8:0]  cfg_field_lines,
    input  logic        cfg_prev_enable,
    input  logic [8:0]  cfg_fs_base,
    output logic        seq_valid,
    output logic [1:0]  seq_deck,
    output logic [9:0]  seq_x,
    output logic [8:0]  seq_line,
    output logic        field_started,
    output logic        fp_valid,
    output logic [1:0]  fp_deck,
    output logic [8:0]  fp_line,
    output logic [5:0]  fp_block,
    output logic        fp_field_bit,
    output logic        fp_enable,
    output logic        fp_prev_parity,
    output logic [9:0]  fp_line_pairs,
    output logic [8:0]  fp_field_lines,
    output logic [8:0]  fp_fs_base,
    output logic        pix_valid,
    output logic [1:0]  pix_deck,
    output logic [9:0]  pix_x,
    output logic [8:0]  pix_line,
    output logic [9:0]  pix_line_pairs,
    output logic        pix_parity,
    output logic        pix_first_field,
    output logic        pix_last_pair,
    output logic        pix_above_ok,
    output logic        pix_below_ok,
    output logic [19:0] pix_center,
    output logic [(NUM_DIRECTIONS+2)*20-1:0] pix_above,
    output logic [(NUM_DIRECTIONS+2)*20-1:0] pix_below,
    output logic [29:0] pix_rf,
    input  logic        rep_wr_valid,
    input  logic [1:0]  rep_wr_deck,
    input  logic [19:0] rep_wr_pair,
    output logic        evt_deck_error,
    output logic        evt_cadence_error,
    output logic        evt_truncation
);

    // Capture to sequencer and windows
    logic        arrive_valid;
    logic [1:0]  arrive_deck;
    logic [19:0] arrive_pair;
    logic        acc_valid;
    logic [1:0]  acc_deck;
    logic [1:0]  acc_code;
    logic [7:0]  acc_group;
    logic [1:0]  acc_slot;
    logic [20:0] acc_pair;
    logic [39:0] lat_line_pairs;
    logic [31:0] lat_line_groups;
    logic [35:0] lat_field_lines;
    logic [3:0]  lat_enable;
    logic [35:0] lat_fs_base;
    logic [3:0]  lat_parity;
    logic [3:0]  lat_prev_parity;
    logic [3:0]  lat_first;
    logic [3:0]  lat_field_bit;
    logic [55:0] lat_prefill;
    logic [39:0] write_position;

    doc_capture u_capture (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .cap_valid         (cap_valid),
        .cap_data          (cap_data),
        .cfg_line_pairs    (cfg_line_pairs),
        .cfg_field_lines   (cfg_field_lines),
        .cfg_prev_enable   (cfg_prev_enable),
        .cfg_fs_base       (cfg_fs_base),
        .arrive_valid      (arrive_valid),
        .arrive_deck       (arrive_deck),
        .arrive_pair       (arrive_pair),
        .acc_valid         (acc_valid),
        .acc_deck          (acc_deck),
        .acc_code          (acc_code),
        .acc_group         (acc_group),
        .acc_slot          (acc_slot),
        .acc_pair          (acc_pair),
        .lat_line_pairs    (lat_line_pairs),
        .lat_line_groups   (lat_line_groups),
        .lat_field_lines   (lat_field_lines),
        .lat_enable        (lat_enable),
        .lat_fs_base       (lat_fs_base),
        .lat_parity        (lat_parity),
        .lat_prev_parity   (lat_prev_parity),
        .lat_first         (lat_first),
        .lat_field_bit     (lat_field_bit),
        .lat_prefill       (lat_prefill),
        .write_position    (write_position),
        .field_started     (field_started),
        .evt_deck_error    (evt_deck_error),
        .evt_cadence_error (evt_cadence_error)
    );

    // Sequencer to stores and windows
    logic        lead_read;
    logic [1:0]  lead_deck;
    logic [9:0]  lead_position;
    logic [9:0]  above_position;
    logic        center_read;
    logic [1:0]  center_deck;
    logic [9:0]  center_position;
    logic [9:0]  rep_wr_position;
    logic        shift_valid;
    logic [1:0]  shift_deck;
    logic        shift_start;
    logic        ctx_valid;
    logic [1:0]  ctx_deck;
    logic [9:0]  ctx_x;
    logic [8:0]  ctx_line;
    logic [9:0]  ctx_line_pairs;
    logic        ctx_parity;
    logic        ctx_first;
    logic        ctx_last;
    logic        ctx_above_ok;
    logic        ctx_below_ok;
    logic [15:1] ctx_left_mask;
    logic [14:1] ctx_right_mask;
    logic [3:0]  ctx_shift;

    doc_sequencer #(
        .NUM_DIRECTIONS (NUM_DIRECTIONS)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .acc_valid       (acc_valid),
        .acc_deck        (acc_deck),
        .acc_code        (acc_code),
        .lat_line_pairs  (lat_line_pairs),
        .lat_line_groups (lat_line_groups),
        .lat_field_lines (lat_field_lines),
        .lat_enable      (lat_enable),
        .lat_fs_base     (lat_fs_base),
        .lat_parity      (lat_parity),
        .lat_prev_parity (lat_prev_parity),
        .lat_first       (lat_first),
        .lat_field_bit   (lat_field_bit),
        .write_position  (write_position),
        .rep_wr_valid    (rep_wr_valid),
        .rep_wr_deck     (rep_wr_deck),
        .rep_wr_position (rep_wr_position),
        .seq_valid       (seq_valid),
        .seq_deck        (seq_deck),
        .seq_x           (seq_x),
        .seq_line        (seq_line),
        .fp_valid        (fp_valid),
        .fp_deck         (fp_deck),
        .fp_line         (fp_line),
        .fp_block        (fp_block),
        .fp_field_bit    (fp_field_bit),
        .fp_enable       (fp_enable),
        .fp_prev_parity  (fp_prev_parity),
        .fp_line_pairs   (fp_line_pairs),
        .fp_field_lines  (fp_field_lines),
        .fp_fs_base      (fp_fs_base),
        .evt_truncation  (evt_truncation),
        .lead_read       (lead_read),
        .lead_deck       (lead_deck),
        .lead_position   (lead_position),
        .above_position  (above_position),
        .center_read     (center_read),
        .center_deck     (center_deck),
        .center_position (center_position),
        .shift_valid     (shift_valid),
        .shift_deck      (shift_deck),
        .shift_start     (shift_start),
        .ctx_valid       (ctx_valid),
        .ctx_deck        (ctx_deck),
        .ctx_x           (ctx_x),
        .ctx_line        (ctx_line),
        .ctx_line_pairs  (ctx_line_pairs),
        .ctx_parity      (ctx_parity),
        .ctx_first       (ctx_first),
        .ctx_last        (ctx_last),
        .ctx_above_ok    (ctx_above_ok),
        .ctx_below_ok    (ctx_below_ok),
        .ctx_left_mask   (ctx_left_mask),
        .ctx_right_mask  (ctx_right_mask),
        .ctx_shift       (ctx_shift)
    );

    // Line stores
    logic [3:0]  flag_rf;
    logic [79:0] above_pair;
    logic [79:0] center_pair;
    logic [20:0] raw_read    [4];
    logic [20:0] rep_read    [4];
    logic [3:0]  raw_write;
    logic [3:0]  raw_center_read;
    logic [3:0]  raw_lead_read;
    logic [3:0]  rep_write;

    for (genvar d = 0; d < 4; d++) begin : g_select
        assign raw_write[d]       = acc_valid & (acc_deck == d);
        assign raw_center_read[d] = center_read & (center_deck == d);
        assign raw_lead_read[d]   = lead_read & (lead_deck == d);
        assign rep_write[d]       = rep_wr_valid & (rep_wr_deck == d);
        assign flag_rf[d]               = raw_read[d][20];
        assign above_pair[20*d +: 20]   = rep_read[d][19:0];
        assign center_pair[20*d +: 20]  = raw_read[d][19:0];
    end

    doc_line_store u_raw_store_0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (raw_write[0]),
        .wr_group  (acc_group),
        .wr_slot   (acc_slot),
        .wr_pair   (acc_pair),
        .rd0_valid (raw_center_read[0]),
        .rd0_group (center_position[9:2]),
        .rd0_slot  (center_position[1:0]),
        .rd1_valid (raw_lead_read[0]),
        .rd1_group (lead_position[9:2]),
        .rd1_slot  (lead_position[1:0]),
        .rd_pair   (raw_read[0])
    );

    doc_line_store u_raw_store_1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (raw_write[1]),
        .wr_group  (acc_group),
        .wr_slot   (acc_slot),
        .wr_pair   (acc_pair),
        .rd0_valid (raw_center_read[1]),
        .rd0_group (center_position[9:2]),
        .rd0_slot  (center_position[1:0]),
        .rd1_valid (raw_lead_read[1]),
        .rd1_group (lead_position[9:2]),
        .rd1_slot  (lead_position[1:0]),
        .rd_pair   (raw_read[1])
    );

    doc_line_store u_raw_store_2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (raw_write[2]),
        .wr_group  (acc_group),
        .wr_slot   (acc_slot),
        .wr_pair   (acc_pair),
        .rd0_valid (raw_center_read[2]),
        .rd0_group (center_position[9:2]),
        .rd0_slot  (center_position[1:0]),
        .rd1_valid (raw_lead_read[2]),
        .rd1_group (lead_position[9:2]),
        .rd1_slot  (lead_position[1:0]),
        .rd_pair   (raw_read[2])
    );

    doc_line_store u_raw_store_3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (raw_write[3]),
        .wr_group  (acc_group),
        .wr_slot   (acc_slot),
        .wr_pair   (acc_pair),
        .rd0_valid (raw_center_read[3]),
        .rd0_group (center_position[9:2]),
        .rd0_slot  (center_position[1:0]),
        .rd1_valid (raw_lead_read[3]),
        .rd1_group (lead_position[9:2]),
        .rd1_slot  (lead_position[1:0]),
        .rd_pair   (raw_read[3])
    );

    // Repaired stores use one read stream; the flag bit is unused
    doc_line_store u_rep_store_0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (rep_write[0]),
        .wr_group  (rep_wr_position[9:2]),
        .wr_slot   (rep_wr_position[1:0]),
        .wr_pair   ({1'b0, rep_wr_pair}),
        .rd0_valid (raw_lead_read[0]),
        .rd0_group (above_position[9:2]),
        .rd0_slot  (above_position[1:0]),
        .rd1_valid (1'b0),
        .rd1_group (8'd0),
        .rd1_slot  (2'd0),
        .rd_pair   (rep_read[0])
    );

    doc_line_store u_rep_store_1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (rep_write[1]),
        .wr_group  (rep_wr_position[9:2]),
        .wr_slot   (rep_wr_position[1:0]),
        .wr_pair   ({1'b0, rep_wr_pair}),
        .rd0_valid (raw_lead_read[1]),
        .rd0_group (above_position[9:2]),
        .rd0_slot  (above_position[1:0]),
        .rd1_valid (1'b0),
        .rd1_group (8'd0),
        .rd1_slot  (2'd0),
        .rd_pair   (rep_read[1])
    );

    doc_line_store u_rep_store_2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (rep_write[2]),
        .wr_group  (rep_wr_position[9:2]),
        .wr_slot   (rep_wr_position[1:0]),
        .wr_pair   ({1'b0, rep_wr_pair}),
        .rd0_valid (raw_lead_read[2]),
        .rd0_group (above_position[9:2]),
        .rd0_slot  (above_position[1:0]),
        .rd1_valid (1'b0),
        .rd1_group (8'd0),
        .rd1_slot  (2'd0),
        .rd_pair   (rep_read[2])
    );

    doc_line_store u_rep_store_3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (rep_write[3]),
        .wr_group  (rep_wr_position[9:2]),
        .wr_slot   (rep_wr_position[1:0]),
        .wr_pair   ({1'b0, rep_wr_pair}),
        .rd0_valid (raw_lead_read[3]),
        .rd0_group (above_position[9:2]),
        .rd0_slot  (above_position[1:0]),
        .rd1_valid (1'b0),
        .rd1_group (8'd0),
        .rd1_slot  (2'd0),
        .rd_pair   (rep_read[3])
    );

    doc_window #(
        .NUM_DIRECTIONS (NUM_DIRECTIONS)
    ) u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .arrive_valid    (arrive_valid),
        .arrive_deck     (arrive_deck),
        .arrive_pair     (arrive_pair),
        .lat_prefill     (lat_prefill),
        .shift_valid     (shift_valid),
        .shift_deck      (shift_deck),
        .shift_start     (shift_start),
        .ctx_valid       (ctx_valid),
        .ctx_deck        (ctx_deck),
        .ctx_x           (ctx_x),
        .ctx_line        (ctx_line),
        .ctx_line_pairs  (ctx_line_pairs),
        .ctx_parity      (ctx_parity),
        .ctx_first       (ctx_first),
        .ctx_last        (ctx_last),
        .ctx_above_ok    (ctx_above_ok),
        .ctx_below_ok    (ctx_below_ok),
        .ctx_left_mask   (ctx_left_mask),
        .ctx_right_mask  (ctx_right_mask),
        .ctx_shift       (ctx_shift),
        .flag_rf         (flag_rf),
        .above_pair      (above_pair),
        .center_pair     (center_pair),
        .pix_valid       (pix_valid),
        .pix_deck        (pix_deck),
        .pix_x           (pix_x),
        .pix_line        (pix_line),
        .pix_line_pairs  (pix_line_pairs),
        .pix_parity      (pix_parity),
        .pix_first_field (pix_first_field),
        .pix_last_pair   (pix_last_pair),
        .pix_above_ok    (pix_above_ok),
        .pix_below_ok    (pix_below_ok),
        .pix_center      (pix_center),
        .pix_above       (pix_above),
        .pix_below       (pix_below),
        .pix_rf          (pix_rf)
    );

endmodule
