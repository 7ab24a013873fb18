// ============================================================================
// trm_link_lag.sv
// Link synchronizers one edge behind the pointer synchronizers
// ============================================================================

`timescale 1ns/1ps

module trm_link_lag (
    input  logic clk_core,
    input  logic clk_disp,
    input  logic rst_core_n,
    input  logic rst_disp_n,

    // link synchronizer outputs as the RTL builds them
    input  logic core_ack_sync,
    input  logic core_request_sync,
    input  logic display_request_sync,
    input  logic display_ack_sync
);

    // A change that reaches a link synchronizer and a pointer synchronizer
    // in one clock can settle one edge later in the link's. Each link
    // synchronizer output is replaced by its own value one edge later, with
    // the reset value of its trm_sync, so that every change of the link
    // reaches the logic one edge after the pointer bits.
    logic core_ack_late;
    logic core_request_late;
    logic display_request_late;
    logic display_ack_late;

    always_ff @(posedge clk_disp or negedge rst_disp_n) begin
        if (!rst_disp_n) begin
            core_ack_late     <= 1'b1;
            core_request_late <= 1'b0;
        end else begin
            core_ack_late     <= core_ack_sync;
            core_request_late <= core_request_sync;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            display_request_late <= 1'b0;
            display_ack_late     <= 1'b1;
        end else begin
            display_request_late <= display_request_sync;
            display_ack_late     <= display_ack_sync;
        end
    end

    initial begin
        force u_link_disp.core_ack_sync        = core_ack_late;
        force u_link_disp.core_request_sync    = core_request_late;
        force u_link_core.display_request_sync = display_request_late;
        force u_link_core.display_ack_sync     = display_ack_late;
        $display("MONITOR link_lag 1");
    end

endmodule

bind trm_top trm_link_lag u_link_lag (
    .clk_core             (clk_core),
    .clk_disp             (clk_disp),
    .rst_core_n           (rst_core_sync_n),
    .rst_disp_n           (rst_disp_sync_n),
    .core_ack_sync        (u_link_disp.u_ack_sync.q),
    .core_request_sync    (u_link_disp.u_request_sync.q),
    .display_request_sync (u_link_core.u_request_sync.q),
    .display_ack_sync     (u_link_core.u_ack_sync.q)
);
