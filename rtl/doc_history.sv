// Dropout history with one word per deck and line pair, bit 0 for the latest recorded field.
// The word is read at pair 0 of a line pair's first line and kept per deck for both lines.
// Once the pair's last line is done, it is written back shifted, with the pair's RF flag.
// Reads and write-backs are both issued from the bundle stage, one pair per clock, so they
// never meet on the single port. The clearing sweep after reset uses the free clocks.
module doc_history (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        pix_valid,
    input  logic [1:0]  pix_deck,
    input  logic [9:0]  pix_x,
    input  logic [8:0]  pix_line,
    input  logic        pix_below_ok,
    input  logic        pix_last_pair,
    input  logic        line_rf,
    input  logic [31:0] bank_hist_mask,
    output logic [3:0]  recent
);

    logic        pair_read;
    logic        pair_write;
    logic [10:0] sweep_count;
    logic        sweep_busy;
    logic        request_en;
    logic        request_we;
    logic [9:0]  request_addr;
    logic [7:0]  request_wdata;
    logic [7:0]  read_word;
    logic        read_pending;
    logic [1:0]  read_pending_deck;
    logic        read_done;
    logic [1:0]  read_done_deck;
    logic [7:0]  deck_word [4];

    // Requests of the pair in the bundle
    assign pair_read  = pix_valid && pix_x == 10'd0 && !pix_line[0];
    assign pair_write = pix_valid && pix_last_pair && (pix_line[0] || !pix_below_ok);
    assign sweep_busy = !sweep_count[10];

    // Address {deck, line pair}, swept line pair by line pair and deck by deck
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_en  <= 1'b0;
            request_we  <= 1'b0;
            sweep_count <= '0;
        end else if (pair_read || pair_write) begin
            request_en  <= 1'b1;
            request_we  <= pair_write;
        end else begin
            request_en  <= sweep_busy;
            request_we  <= 1'b1;
            sweep_count <= sweep_count + 11'(sweep_busy);
        end
    end

    always_ff @(posedge clk) begin
        if (pair_read || pair_write) begin
            request_addr  <= {pix_deck, pix_line[8:1]};
            request_wdata <= {deck_word[pix_deck][6:0], line_rf};
        end else begin
            request_addr  <= {sweep_count[1:0], sweep_count[9:2]};
            request_wdata <= 8'd0;
        end
    end

    doc_sram_1024x8 u_sram (
        .clk   (clk),
        .en    (request_en),
        .we    (request_we),
        .addr  (request_addr),
        .wdata (request_wdata),
        .rdata (read_word)
    );

    // Read data is in the capture register two clocks after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_done    <= 1'b0;
        end else begin
            read_pending <= request_en && !request_we;
            read_done    <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        read_pending_deck <= request_addr[9:8];
        read_done_deck    <= read_pending_deck;
    end

    // hist_word and hist_recent stay named registers for the revision B changes
    for (genvar d = 0; d < 4; d++) begin : g_deck
        logic       word_clk;
        logic [7:0] hist_word;
        logic       hist_recent;

        doc_clock_gate u_gate (
            .clk         (clk),
            .enable      (read_done && read_done_deck == 2'(d)),
            .test_enable (test_mode),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                hist_word   <= '0;
                hist_recent <= 1'b0;
            end else begin
                hist_word   <= read_word;
                hist_recent <= |(read_word & bank_hist_mask[8*d +: 8]);
            end
        end

        assign deck_word[d] = hist_word;
        assign recent[d]    = hist_recent;
    end

endmodule
