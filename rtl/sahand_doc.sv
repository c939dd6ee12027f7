// Sahand-DOC top: reset synchronizers and units
module sahand_doc #(
    parameter int NUM_DIRECTIONS = 9
) (
    input  logic         clk,
    input  logic         ring_clk,
    input  logic         rst_n,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic         cap_valid,
    input  logic [23:0]  cap_data,

    input  logic         mv_valid,
    output logic         mv_ready,
    input  logic [15:0]  mv_data,

    input  logic [136:0] pt_in,
    output logic [136:0] pt_out,

    output logic [31:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    output logic [3:0]   axi_arcache,
    output logic [2:0]   axi_arprot,
    output logic         axi_arvalid,
    input  logic         axi_arready,
    input  logic [63:0]  axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    input  logic         axi_rvalid,
    output logic         axi_rready,

    output logic         rep_valid,
    output logic [23:0]  rep_data,

    input  logic         ring_in_frame,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_frame,
    output logic [7:0]   ring_out_data
);

    localparam int WINDOW_BITS = (NUM_DIRECTIONS + 2) * 20;

    // The scan chains are stitched after placement, so scan_in and scan_en
    // are not read here and scan_out is tied low until then.
    assign scan_out = 8'd0;

    // Resets
    logic core_rst_n;
    logic ring_node_rst_n;

    doc_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    doc_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_node_rst_n)
    );

    // Configuration
    logic        cfg_subst_enable;
    logic        cfg_det_enable;
    logic        cfg_prev_enable;
    logic [9:0]  cfg_line_pairs;
    logic [8:0]  cfg_field_lines;
    logic [9:0]  cfg_det_threshold;
    logic [9:0]  cfg_det_threshold_low;
    logic [7:0]  cfg_hist_mask;
    logic [7:0]  cfg_bias_above;
    logic [7:0]  cfg_bias_prev;
    logic [7:0]  cfg_bias_interp;
    logic [3:0]  cfg_hyst_pairs;
    logic [8:0]  cfg_fs_base;
    logic [15:0] cfg_rf_align;
    logic [11:0] cfg_stretch_before;
    logic [11:0] cfg_stretch_after;

    // Sequence and fetch point notices
    logic       seq_valid;
    logic [1:0] seq_deck;
    logic [9:0] seq_x;
    logic [8:0] seq_line;
    logic       field_started;
    logic       fp_valid;
    logic [1:0] fp_deck;
    logic [8:0] fp_line;
    logic [5:0] fp_block;
    logic       fp_field_bit;
    logic       fp_enable;
    logic       fp_prev_parity;
    logic [9:0] fp_line_pairs;
    logic [8:0] fp_field_lines;
    logic [8:0] fp_fs_base;

    // Pixel bundle
    logic                   pix_valid;
    logic [1:0]             pix_deck;
    logic [9:0]             pix_x;
    logic [8:0]             pix_line;
    logic [9:0]             pix_line_pairs;
    logic                   pix_parity;
    logic                   pix_first_field;
    logic                   pix_last_pair;
    logic                   pix_above_ok;
    logic                   pix_below_ok;
    logic [19:0]            pix_center;
    logic [WINDOW_BITS-1:0] pix_above;
    logic [WINDOW_BITS-1:0] pix_below;
    logic [29:0]            pix_rf;

    // Repaired pair back to the stores, previous-field sample
    logic        rep_wr_valid;
    logic [1:0]  rep_wr_deck;
    logic [19:0] rep_wr_pair;
    logic [19:0] prev_pair;
    logic        prev_ok;

    // Events
    logic        evt_deck_error;
    logic        evt_cadence_error;
    logic        evt_truncation;
    logic        evt_vector_realign;
    logic        evt_vector_missing;
    logic        evt_vector_dropped;
    logic        evt_axi_error;
    logic        evt_axi_late;
    logic [15:0] evt_repair_count;

    // Ring handshake
    logic        ring_req;
    logic [7:0]  ring_hold_address;
    logic        ring_hold_write;
    logic [31:0] ring_hold_data;
    logic        ring_ack;
    logic        ring_ack_error;
    logic [31:0] ring_ack_data;

    doc_front #(
        .NUM_DIRECTIONS (NUM_DIRECTIONS)
    ) u_front (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .cap_valid         (cap_valid),
        .cap_data          (cap_data),
        .cfg_line_pairs    (cfg_line_pairs),
        .cfg_field_lines   (cfg_field_lines),
        .cfg_prev_enable   (cfg_prev_enable),
        .cfg_fs_base       (cfg_fs_base),
        .seq_valid         (seq_valid),
        .seq_deck          (seq_deck),
        .seq_x             (seq_x),
        .seq_line          (seq_line),
        .field_started     (field_started),
        .fp_valid          (fp_valid),
        .fp_deck           (fp_deck),
        .fp_line           (fp_line),
        .fp_block          (fp_block),
        .fp_field_bit      (fp_field_bit),
        .fp_enable         (fp_enable),
        .fp_prev_parity    (fp_prev_parity),
        .fp_line_pairs     (fp_line_pairs),
        .fp_field_lines    (fp_field_lines),
        .fp_fs_base        (fp_fs_base),
        .pix_valid         (pix_valid),
        .pix_deck          (pix_deck),
        .pix_x             (pix_x),
        .pix_line          (pix_line),
        .pix_line_pairs    (pix_line_pairs),
        .pix_parity        (pix_parity),
        .pix_first_field   (pix_first_field),
        .pix_last_pair     (pix_last_pair),
        .pix_above_ok      (pix_above_ok),
        .pix_below_ok      (pix_below_ok),
        .pix_center        (pix_center),
        .pix_above         (pix_above),
        .pix_below         (pix_below),
        .pix_rf            (pix_rf),
        .rep_wr_valid      (rep_wr_valid),
        .rep_wr_deck       (rep_wr_deck),
        .rep_wr_pair       (rep_wr_pair),
        .evt_deck_error    (evt_deck_error),
        .evt_cadence_error (evt_cadence_error),
        .evt_truncation    (evt_truncation)
    );

    doc_repair #(
        .NUM_DIRECTIONS (NUM_DIRECTIONS)
    ) u_repair (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .test_mode             (test_mode),
        .pix_valid             (pix_valid),
        .pix_deck              (pix_deck),
        .pix_x                 (pix_x),
        .pix_line              (pix_line),
        .pix_line_pairs        (pix_line_pairs),
        .pix_parity            (pix_parity),
        .pix_first_field       (pix_first_field),
        .pix_last_pair         (pix_last_pair),
        .pix_above_ok          (pix_above_ok),
        .pix_below_ok          (pix_below_ok),
        .pix_center            (pix_center),
        .pix_above             (pix_above),
        .pix_below             (pix_below),
        .pix_rf                (pix_rf),
        .prev_pair             (prev_pair),
        .prev_ok               (prev_ok),
        .cfg_subst_enable      (cfg_subst_enable),
        .cfg_det_enable        (cfg_det_enable),
        .cfg_det_threshold     (cfg_det_threshold),
        .cfg_det_threshold_low (cfg_det_threshold_low),
        .cfg_hist_mask         (cfg_hist_mask),
        .cfg_bias_above        (cfg_bias_above),
        .cfg_bias_prev         (cfg_bias_prev),
        .cfg_bias_interp       (cfg_bias_interp),
        .cfg_hyst_pairs        (cfg_hyst_pairs),
        .cfg_rf_align          (cfg_rf_align),
        .cfg_stretch_before    (cfg_stretch_before),
        .cfg_stretch_after     (cfg_stretch_after),
        .rep_valid             (rep_valid),
        .rep_data              (rep_data),
        .rep_wr_valid          (rep_wr_valid),
        .rep_wr_deck           (rep_wr_deck),
        .rep_wr_pair           (rep_wr_pair),
        .evt_repair_count      (evt_repair_count)
    );

    doc_prev_field u_prev_field (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .mv_valid           (mv_valid),
        .mv_ready           (mv_ready),
        .mv_data            (mv_data),
        .axi_araddr         (axi_araddr),
        .axi_arlen          (axi_arlen),
        .axi_arsize         (axi_arsize),
        .axi_arburst        (axi_arburst),
        .axi_arcache        (axi_arcache),
        .axi_arprot         (axi_arprot),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_rlast          (axi_rlast),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .seq_valid          (seq_valid),
        .seq_deck           (seq_deck),
        .seq_x              (seq_x),
        .seq_line           (seq_line),
        .field_started      (field_started),
        .fp_valid           (fp_valid),
        .fp_deck            (fp_deck),
        .fp_line            (fp_line),
        .fp_block           (fp_block),
        .fp_field_bit       (fp_field_bit),
        .fp_enable          (fp_enable),
        .fp_prev_parity     (fp_prev_parity),
        .fp_line_pairs      (fp_line_pairs),
        .fp_field_lines     (fp_field_lines),
        .fp_fs_base         (fp_fs_base),
        .prev_pair          (prev_pair),
        .prev_ok            (prev_ok),
        .evt_vector_realign (evt_vector_realign),
        .evt_vector_missing (evt_vector_missing),
        .evt_vector_dropped (evt_vector_dropped),
        .evt_axi_error      (evt_axi_error),
        .evt_axi_late       (evt_axi_late)
    );

    doc_reg_file #(
        .NUM_DIRECTIONS (NUM_DIRECTIONS)
    ) u_reg_file (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .test_mode             (test_mode),
        .req                   (ring_req),
        .hold_address          (ring_hold_address),
        .hold_write            (ring_hold_write),
        .hold_data             (ring_hold_data),
        .ack                   (ring_ack),
        .ack_error             (ring_ack_error),
        .ack_data              (ring_ack_data),
        .evt_deck_error        (evt_deck_error),
        .evt_cadence_error     (evt_cadence_error),
        .evt_truncation        (evt_truncation),
        .evt_vector_realign    (evt_vector_realign),
        .evt_vector_missing    (evt_vector_missing),
        .evt_vector_dropped    (evt_vector_dropped),
        .evt_axi_error         (evt_axi_error),
        .evt_axi_late          (evt_axi_late),
        .evt_repair_count      (evt_repair_count),
        .cfg_subst_enable      (cfg_subst_enable),
        .cfg_det_enable        (cfg_det_enable),
        .cfg_prev_enable       (cfg_prev_enable),
        .cfg_line_pairs        (cfg_line_pairs),
        .cfg_field_lines       (cfg_field_lines),
        .cfg_det_threshold     (cfg_det_threshold),
        .cfg_det_threshold_low (cfg_det_threshold_low),
        .cfg_hist_mask         (cfg_hist_mask),
        .cfg_bias_above        (cfg_bias_above),
        .cfg_bias_prev         (cfg_bias_prev),
        .cfg_bias_interp       (cfg_bias_interp),
        .cfg_hyst_pairs        (cfg_hyst_pairs),
        .cfg_fs_base           (cfg_fs_base),
        .cfg_rf_align          (cfg_rf_align),
        .cfg_stretch_before    (cfg_stretch_before),
        .cfg_stretch_after     (cfg_stretch_after)
    );

    // The core-ready level inside the ring node is taken from the rst_n
    // pin, not from the synchronized core reset, so that it falls early.
    doc_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .rst_n          (ring_node_rst_n),
        .core_rst_n     (rst_n),
        .test_mode      (test_mode),
        .ring_in_frame  (ring_in_frame),
        .ring_in_data   (ring_in_data),
        .ring_out_frame (ring_out_frame),
        .ring_out_data  (ring_out_data),
        .req            (ring_req),
        .hold_address   (ring_hold_address),
        .hold_write     (ring_hold_write),
        .hold_data      (ring_hold_data),
        .ack            (ring_ack),
        .ack_error      (ring_ack_error),
        .ack_data       (ring_ack_data)
    );

    doc_pass_through u_pass_through (
        .clk    (clk),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

endmodule
