// ============================================================================
// trm_top_link_disp.sv
// Display side of the link and frame request capture
// ============================================================================

module trm_top_link_disp (
    input  logic clk,
    input  logic rst_n,

    // link handshakes
    input  logic core_ack,
    input  logic core_request,
    output logic display_request,
    output logic display_ack,
    input  logic flushed,
    output logic link_up,

    // frame request port
    input  logic pix_frame,
    output logic pix_frame_ready,

    // frame request handshake
    output logic frame_pending,
    input  logic frame_ack,
    input  logic frames_open,
    output logic frame_active,
    input  logic frame_end
);

    logic core_ack_sync;
    logic core_request_sync;
    logic frame_ack_sync;
    logic frames_open_sync;

    // held high through a reset, so that only a fresh low is taken
    trm_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (core_ack_sync)
    );

    trm_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_request),
        .q     (core_request_sync)
    );

    trm_sync #(.RESET_VALUE(1'b1)) u_frame_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_ack),
        .q     (frame_ack_sync)
    );

    trm_sync u_open_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frames_open),
        .q     (frames_open_sync)
    );

    // A core reset clears core_ack and core_request, and the display side
    // learns of it only through their synchronizers. The write pointer that
    // the same reset clears passes three stages, so it never reaches the
    // serializer before the link is down.
    assign link_up = display_request && core_ack_sync && display_ack && core_request_sync;

    // ------------------------------------------------------------------
    // link handshakes
    // ------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            display_request <= 1'b0;
            display_ack     <= 1'b0;
        end else begin
            display_request <= display_request || !core_ack_sync;
            display_ack     <= core_request_sync && (display_ack || flushed);
        end
    end

    // ------------------------------------------------------------------
    // frame request
    // ------------------------------------------------------------------
    logic accept;
    logic pending_next;
    logic active_next;

    assign accept       = pix_frame && pix_frame_ready;
    assign pending_next = (frame_pending || accept) && !(frame_pending && frame_ack_sync);
    assign active_next  = link_up && ((frame_active && !frame_end) || (frame_pending && frame_ack_sync));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pending   <= 1'b0;
            frame_active    <= 1'b0;
            pix_frame_ready <= 1'b0;
        end else begin
            frame_pending   <= pending_next;
            frame_active    <= active_next;
            pix_frame_ready <= link_up && frames_open_sync && !pending_next
                            && !frame_ack_sync && !active_next;
        end
    end

endmodule
