// Repair datapath: flag fusion, detector, history, direction search, selector and output
module doc_repair #(
    parameter int NUM_DIRECTIONS = 15
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        pix_valid,
    input  logic [1:0]  pix_deck,
    input  logic [9:0]  pix_x,
    input  logic [8:0]  pix_line,
    input  logic [9:0]  pix_line_pairs,
    input  logic        pix_parity,
    input  logic        pix_first_field,
    input  logic        pix_last_pair,
    input  logic        pix_above_ok,
    input  logic        pix_below_ok,
    input  logic [19:0] pix_center,
    input  logic [(NUM_DIRECTIONS+2)*20-1:0] pix_above,
    input  logic [(NUM_DIRECTIONS+2)*20-1:0] pix_below,
    input  logic [29:0] pix_rf,
    input  logic [19:0] prev_pair,
    input  logic        prev_ok,
    input  logic        cfg_subst_enable,
    input  logic        cfg_det_enable,
    input  logic [9:0]  cfg_det_threshold,
    input  logic [9:0]  cfg_det_threshold_low,
    input  logic [7:0]  cfg_hist_mask,
    input  logic [7:0]  cfg_bias_above,
    input  logic [7:0]  cfg_bias_prev,
    input  logic [7:0]  cfg_bias_interp,
    input  logic [3:0]  cfg_hyst_pairs,
    input  logic [15:0] cfg_rf_align,
    input  logic [11:0] cfg_stretch_before,
    input  logic [11:0] cfg_stretch_after,
    output logic        rep_valid,
    output logic [23:0] rep_data,
    output logic        rep_wr_valid,
    output logic [1:0]  rep_wr_deck,
    output logic [19:0] rep_wr_pair,
    output logic [15:0] evt_repair_count
);

    // The bundle is registered at T0 + 3 and the pair must be on rep_data at T0 + 72 - K.
    // The search tree sets the loop's first stage, and the output is padded to the rest.
    // If the bundle arrives at another clock, only the 3 in PAD_STAGES changes.
    localparam int HALF_WIDTH    = (NUM_DIRECTIONS + 1) / 2;
    localparam int TRIGGER_DELAY = 4 * ((3 * HALF_WIDTH + 1) / 2);
    localparam int TREE_LEVELS   = $clog2(NUM_DIRECTIONS);
    localparam int LOOP_STAGE    = 2 + (TREE_LEVELS + 1) / 2;
    localparam int PAD_STAGES    = 72 - TRIGGER_DELAY - 3 - LOOP_STAGE - 5;

    localparam int CENTRE = 20 * HALF_WIDTH;

    logic [3:0]  bank_subst_enable;
    logic [3:0]  bank_det_enable;
    logic [39:0] bank_det_threshold;
    logic [39:0] bank_det_threshold_low;
    logic [31:0] bank_hist_mask;
    logic [31:0] bank_bias_above;
    logic [31:0] bank_bias_prev;
    logic [31:0] bank_bias_interp;
    logic [15:0] bank_hyst_pairs;
    logic [15:0] bank_rf_align;
    logic [11:0] bank_stretch_before;
    logic [11:0] bank_stretch_after;

    logic        rf_hit;
    logic        line_rf;
    logic [3:0]  hist_recent;
    logic        drop;
    logic [19:0] interp;
    logic        interp_ok;

    logic        side_valid;
    logic        side_above_ok;
    logic        side_prev_ok;
    logic [1:0]  side_deck;
    logic        side_line_start;
    logic        side_sof;
    logic [19:0] side_above;
    logic [19:0] side_prev;
    logic [19:0] side_centre;

    logic        sel_valid;
    logic [1:0]  sel_deck;
    logic        sel_sof;
    logic        sel_substituted;
    logic [1:0]  sel_event_src;
    logic [19:0] sel_pair;

    doc_repair_settings u_settings (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .pix_valid              (pix_valid),
        .pix_deck               (pix_deck),
        .pix_x                  (pix_x),
        .pix_line               (pix_line),
        .cfg_subst_enable       (cfg_subst_enable),
        .cfg_det_enable         (cfg_det_enable),
        .cfg_det_threshold      (cfg_det_threshold),
        .cfg_det_threshold_low  (cfg_det_threshold_low),
        .cfg_hist_mask          (cfg_hist_mask),
        .cfg_bias_above         (cfg_bias_above),
        .cfg_bias_prev          (cfg_bias_prev),
        .cfg_bias_interp        (cfg_bias_interp),
        .cfg_hyst_pairs         (cfg_hyst_pairs),
        .cfg_rf_align           (cfg_rf_align),
        .cfg_stretch_before     (cfg_stretch_before),
        .cfg_stretch_after      (cfg_stretch_after),
        .bank_subst_enable      (bank_subst_enable),
        .bank_det_enable        (bank_det_enable),
        .bank_det_threshold     (bank_det_threshold),
        .bank_det_threshold_low (bank_det_threshold_low),
        .bank_hist_mask         (bank_hist_mask),
        .bank_bias_above        (bank_bias_above),
        .bank_bias_prev         (bank_bias_prev),
        .bank_bias_interp       (bank_bias_interp),
        .bank_hyst_pairs        (bank_hyst_pairs),
        .bank_rf_align          (bank_rf_align),
        .bank_stretch_before    (bank_stretch_before),
        .bank_stretch_after     (bank_stretch_after)
    );

    doc_flag_fusion u_fusion (
        .clk                 (clk),
        .rst_n               (rst_n),
        .pix_valid           (pix_valid),
        .pix_deck            (pix_deck),
        .pix_x               (pix_x),
        .pix_line            (pix_line),
        .pix_rf              (pix_rf),
        .cfg_rf_align        (cfg_rf_align),
        .cfg_stretch_before  (cfg_stretch_before),
        .cfg_stretch_after   (cfg_stretch_after),
        .bank_rf_align       (bank_rf_align),
        .bank_stretch_before (bank_stretch_before),
        .bank_stretch_after  (bank_stretch_after),
        .rf_hit              (rf_hit),
        .line_rf             (line_rf)
    );

    doc_history u_history (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .pix_valid      (pix_valid),
        .pix_deck       (pix_deck),
        .pix_x          (pix_x),
        .pix_line       (pix_line),
        .pix_below_ok   (pix_below_ok),
        .pix_last_pair  (pix_last_pair),
        .line_rf        (line_rf),
        .bank_hist_mask (bank_hist_mask),
        .recent         (hist_recent)
    );

    doc_detector #(
        .LOOP_STAGE (LOOP_STAGE)
    ) u_detector (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .pix_valid              (pix_valid),
        .pix_deck               (pix_deck),
        .centre_y               (pix_center[9:0]),
        .above_y                (pix_above[CENTRE +: 10]),
        .above_ok               (pix_above_ok),
        .below_y                (pix_below[CENTRE +: 10]),
        .below_ok               (pix_below_ok),
        .prev_y                 (prev_pair[9:0]),
        .prev_ok                (prev_ok),
        .rf_hit                 (rf_hit),
        .bank_subst_enable      (bank_subst_enable),
        .bank_det_enable        (bank_det_enable),
        .bank_det_threshold     (bank_det_threshold),
        .bank_det_threshold_low (bank_det_threshold_low),
        .hist_recent            (hist_recent),
        .drop                   (drop)
    );

    doc_direction #(
        .NUM_DIRECTIONS (NUM_DIRECTIONS),
        .LOOP_STAGE     (LOOP_STAGE)
    ) u_direction (
        .clk          (clk),
        .rst_n        (rst_n),
        .pix_above    (pix_above),
        .pix_below    (pix_below),
        .pix_above_ok (pix_above_ok),
        .pix_below_ok (pix_below_ok),
        .interp       (interp),
        .interp_ok    (interp_ok)
    );

    // Candidates and pair context wait for the search
    doc_delay_line #(
        .WIDTH (3),
        .DEPTH (LOOP_STAGE - 1),
        .RESET (1'b1)
    ) u_side_control (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({pix_valid, pix_above_ok, prev_ok}),
        .q     ({side_valid, side_above_ok, side_prev_ok})
    );

    doc_delay_line #(
        .WIDTH (64),
        .DEPTH (LOOP_STAGE - 1),
        .RESET (1'b0)
    ) u_side_data (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({pix_deck,
                 pix_x == 10'd0,
                 pix_line == 9'd0 && (pix_x == 10'd0 || (pix_x == 10'd1 && pix_parity)),
                 pix_above[CENTRE +: 20],
                 prev_pair,
                 pix_center}),
        .q     ({side_deck, side_line_start, side_sof, side_above, side_prev, side_centre})
    );

    doc_selector u_selector (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .in_valid         (side_valid),
        .in_deck          (side_deck),
        .in_line_start    (side_line_start),
        .in_sof           (side_sof),
        .in_above         (side_above),
        .in_above_ok      (side_above_ok),
        .in_prev          (side_prev),
        .in_prev_ok       (side_prev_ok),
        .in_centre        (side_centre),
        .interp           (interp),
        .interp_ok        (interp_ok),
        .drop             (drop),
        .bank_bias_above  (bank_bias_above),
        .bank_bias_prev   (bank_bias_prev),
        .bank_bias_interp (bank_bias_interp),
        .bank_hyst_pairs  (bank_hyst_pairs),
        .out_valid        (sel_valid),
        .out_deck         (sel_deck),
        .out_sof          (sel_sof),
        .out_substituted  (sel_substituted),
        .out_event_src    (sel_event_src),
        .out_pair         (sel_pair)
    );

    doc_output #(
        .PAD_STAGES (PAD_STAGES)
    ) u_output (
        .clk              (clk),
        .rst_n            (rst_n),
        .in_valid         (sel_valid),
        .in_deck          (sel_deck),
        .in_sof           (sel_sof),
        .in_substituted   (sel_substituted),
        .in_event_src     (sel_event_src),
        .in_pair          (sel_pair),
        .rep_valid        (rep_valid),
        .rep_data         (rep_data),
        .rep_wr_valid     (rep_wr_valid),
        .rep_wr_deck      (rep_wr_deck),
        .rep_wr_pair      (rep_wr_pair),
        .evt_repair_count (evt_repair_count)
    );

endmodule
