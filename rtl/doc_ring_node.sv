// Register ring node 1 on ring_clk and the ring side of the register handshake.
// A frame is stored whole and then either forwarded unchanged, refused, or
// performed as one four-phase req/ack access to the register file on clk,
// after which it leaves with the response bits and data. Address, direction
// and write data wait in holding registers that the ring reset leaves alone,
// so a request that the core may still see never changes under it.
module doc_ring_node (
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        ring_in_frame,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_frame,
    output logic [7:0]  ring_out_data,
    output logic        req,
    output logic [7:0]  hold_address,
    output logic        hold_write,
    output logic [31:0] hold_data,
    input  logic        ack,
    input  logic        ack_error,
    input  logic [31:0] ack_data
);

    localparam logic [3:0] NODE = 4'd1;

    typedef enum logic [1:0] {
        IDLE,
        RECEIVE,
        ACCESS,
        SEND
    } state_t;

    // Core ready and ack into ring_clk
    // The reset synchronizer's output falls at once with rst_n, so its
    // inverse passes one more synchronizer before any register here uses it.
    // That one resets to ready, because a ring reset alone must not refuse.
    logic core_ready_raw;
    logic core_busy;
    logic core_ready;
    logic ack_sync;

    doc_reset_sync u_core_ready (
        .clk       (ring_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_ready_raw)
    );

    doc_sync u_core_busy_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (!core_ready_raw),
        .q     (core_busy)
    );

    assign core_ready = !core_busy;

    doc_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // Frame store
    // Bytes shift in at the bottom and leave from the top, so after the
    // sixth byte byte 0 is in [47:40] and the data bytes are in [31:0].
    state_t      state;
    logic [2:0]  byte_count;
    logic        refuse;
    logic [47:0] frame;

    logic [7:0]  first_byte;
    logic        last_byte;
    logic        is_access;
    logic        not_ready;
    logic [7:0]  refused_byte;
    logic [7:0]  response_byte;
    logic [31:0] response_data;

    // Byte 0 is in [39:32] while the last byte is on the input
    assign first_byte = frame[39:32];
    assign last_byte = (state == RECEIVE) && (byte_count == 3'd5);
    assign is_access = (first_byte[3:0] == NODE) && !first_byte[6];
    // A frame is refused when the core was not ready at any of its bytes
    assign not_ready = refuse || !core_ready;

    assign refused_byte = first_byte | 8'h60;
    assign response_byte = {frame[47], 2'b10, ack_error, frame[43:40]};
    assign response_data = (frame[47] && !ack_error) ? frame[31:0] : ack_data;

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            byte_count <= 3'd0;
            refuse <= 1'b0;
            req <= 1'b0;
            ring_out_frame <= 1'b0;
            ring_out_data <= 8'h00;
        end else begin
            ring_out_frame <= 1'b0;
            ring_out_data <= 8'h00;

            case (state)
                IDLE: begin
                    byte_count <= 3'd1;
                    refuse <= !core_ready;
                    if (ring_in_frame) begin
                        state <= RECEIVE;
                    end
                end

                RECEIVE: begin
                    byte_count <= byte_count + 3'd1;
                    refuse <= not_ready;
                    if (last_byte) begin
                        byte_count <= 3'd1;
                        if (!is_access) begin
                            ring_out_frame <= 1'b1;
                            ring_out_data <= first_byte;
                            state <= SEND;
                        end else if (not_ready) begin
                            ring_out_frame <= 1'b1;
                            ring_out_data <= refused_byte;
                            state <= SEND;
                        end else begin
                            state <= ACCESS;
                        end
                    end
                end

                // Refuse when the core goes into reset, and drop req so
                // that the core never sees a request from before its reset
                ACCESS: begin
                    if (!core_ready) begin
                        req <= 1'b0;
                        ring_out_frame <= 1'b1;
                        ring_out_data <= frame[47:40] | 8'h60;
                        state <= SEND;
                    end else if (!req) begin
                        if (!ack_sync) begin
                            req <= 1'b1;
                        end
                    end else if (ack_sync) begin
                        req <= 1'b0;
                        ring_out_frame <= 1'b1;
                        ring_out_data <= response_byte;
                        state <= SEND;
                    end
                end

                SEND: begin
                    ring_out_data <= frame[47:40];
                    byte_count <= byte_count + 3'd1;
                    if (byte_count == 3'd5) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Frame bytes
    // Byte 0 goes out on the clock that starts a send, so the rest moves
    // up by one byte there and by one more on every clock of the send.
    always_ff @(posedge ring_clk) begin
        if (state == IDLE) begin
            if (ring_in_frame) begin
                frame <= {frame[39:0], ring_in_data};
            end
        end else if (state == RECEIVE) begin
            frame <= {frame[39:0], ring_in_data};
            if (last_byte && (!is_access || not_ready)) begin
                frame <= {frame[31:0], ring_in_data, 8'h00};
            end
        end else if (state == ACCESS) begin
            if (!core_ready) begin
                frame <= {frame[39:0], 8'h00};
            end else if (req && ack_sync) begin
                frame <= {frame[39:32], response_data, 8'h00};
            end
        end else begin
            frame <= {frame[39:0], 8'h00};
        end
    end

    // Holding registers, no reset
    // They load only with req low and ack seen low, once the core is done
    // with the last access. A ring reset clears req but not these, so a
    // request still in the core's synchronizer keeps its address and data.
    always_ff @(posedge ring_clk) begin
        if (state == ACCESS && core_ready && !req && !ack_sync) begin
            hold_write <= frame[47];
            hold_address <= frame[39:32];
            hold_data <= frame[31:0];
        end
    end

endmodule
