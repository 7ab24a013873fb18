// ============================================================================
// trm_top_link_core.sv
// Core side of the display link and frame handshake
// ============================================================================

module trm_top_link_core (
    input  logic clk,
    input  logic rst_n,

    // link handshakes: the display requests, the core acknowledges after
    // its flush; the core requests after its own reset, the display
    // acknowledges after its flush
    input  logic display_request,
    input  logic display_ack,
    output logic core_ack,
    output logic core_request,
    input  logic flushed,
    output logic link_up,

    // frame request handshake
    input  logic frame_pending,
    output logic frame_ack,
    input  logic frames_allowed,
    input  logic frame_idle,
    input  logic frame_running,
    output logic frame_start
);

    logic display_request_sync;
    logic display_ack_sync;
    logic frame_pending_sync;

    trm_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (display_request),
        .q     (display_request_sync)
    );

    // held high through a reset, so that only a fresh low is taken
    trm_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (display_ack),
        .q     (display_ack_sync)
    );

    trm_sync u_pending_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_pending),
        .q     (frame_pending_sync)
    );

    // A started frame reaches the readout sequencer and shows as running
    // here only four edges later. Until then it is held as launched, so
    // that it is neither started again nor missed by the flush.
    logic frame_launched;

    // A display reset clears display_request and display_ack, and the core
    // side learns of it only through their synchronizers. The read pointer
    // that the same reset clears passes three stages, so it never reaches
    // the core side before the link is down.
    assign link_up     = core_ack && display_request_sync && core_request && display_ack_sync;
    assign frame_start = frame_pending_sync && !frame_ack && link_up && frames_allowed && frame_idle
                      && !frame_launched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ack       <= 1'b0;
            core_request   <= 1'b0;
            frame_ack      <= 1'b0;
            frame_launched <= 1'b0;
        end else begin
            core_ack     <= display_request_sync && (core_ack || (flushed && !frame_launched));
            core_request <= core_request || !display_ack_sync;
            if (frame_start) begin
                frame_ack <= 1'b1;
            end else if (!frame_pending_sync) begin
                frame_ack <= 1'b0;
            end
            if (frame_start) begin
                frame_launched <= 1'b1;
            end else if (frame_running) begin
                frame_launched <= 1'b0;
            end
        end
    end

endmodule
