// ============================================================================
// trm_held_beat.sv
// Core reset with a frame's last beat held
// ============================================================================

`timescale 1ns/1ps

module trm_held_beat (
    input  logic        clk_disp,
    input  logic        rst_core_n,
    input  logic        rst_disp_n,

    // display stream at the ports of trm_top
    input  logic        pix_valid,
    input  logic        pix_ready,
    input  logic [31:0] pix_data,
    input  logic        pix_sof,
    input  logic        pix_frame,
    input  logic        pix_frame_ready,

    // pix_ready hold of the bench (OP_PIX_HOLD)
    input  bit          bench_holding
);

    localparam int  FRAME_BEATS    = 65536;
    localparam int  RELEASE_CLOCKS = 6000;
    localparam int  GAP_LIMIT      = 4;
    localparam int  READY_LIMIT    = 8;
    localparam real DISP_NS        = 15.384;

    int unsigned errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("HELD BEAT FAIL at %t: %s", $realtime, message);
        else if (errors == 21)
            $display("HELD BEAT FAIL: further failures counted, not shown");
    endtask

    // ------------------------------------------------------------------------
    // Round state
    // ------------------------------------------------------------------------
    typedef enum int {WATCH, HOLD, NEW_FRAME, AFTER} phase_t;

    phase_t      phase        = WATCH;
    int          beats        = 0;
    bit          last_held    = 1'b0;
    realtime     held_edge_ns = 0.0;
    logic [31:0] held_data    = '0;
    int          clocks       = 0;
    int          accept_clock = -1;
    int          gap          = 0;
    bit          gap_told     = 1'b0;
    bit          ready_told   = 1'b0;

    // summary figures
    int unsigned rounds            = 0;
    int unsigned held_taken        = 0;
    int unsigned whole_frames      = 0;
    realtime     delay_smallest_ns = -1.0;
    realtime     delay_largest_ns  = -1.0;
    int          accept_latest     = -1;
    int          ready_latest      = -1;

    // ------------------------------------------------------------------------
    // Core reset under a held last beat
    // ------------------------------------------------------------------------
    // The bench counts a beat taken more than four display clocks after a
    // core reset as a beat outside a frame. pix_valid is therefore hidden
    // from the bench from the reset until the held beat is taken, and this
    // module checks the beat instead. pix_ready is held here from the reset
    // on, so the bench's own hold may end at any time before the release.
    always @(negedge rst_core_n) begin
        if (phase == WATCH && last_held) begin
            realtime delay_ns;
            delay_ns = $realtime - held_edge_ns;
            if (delay_smallest_ns < 0.0 || delay_ns < delay_smallest_ns)
                delay_smallest_ns = delay_ns;
            if (delay_ns > delay_largest_ns)
                delay_largest_ns = delay_ns;
            $display("core reset %0.3f ns after the first display edge that held beat %0d", delay_ns, FRAME_BEATS - 1);
            if (delay_ns < DISP_NS || delay_ns >= 3.0 * DISP_NS)
                fail($sformatf("core reset %0.3f ns after the hold began, planned 1 to 3 display clocks", delay_ns));
            if (!bench_holding)
                fail("the bench's pix_ready hold ended before the core reset");
            if (pix_valid !== 1'b1 || pix_data !== held_data)
                fail("the held beat left pix_valid before the core reset");
            force trm_tb.pix_ready = 1'b0;
            force trm_tb.pix_valid = 1'b0;
            phase        = HOLD;
            clocks       = 0;
            accept_clock = -1;
        end
        last_held = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Display edges
    // ------------------------------------------------------------------------
    // Every value is taken at the rising edge, before that edge's updates.
    // Forces change 1 ns after it, away from the bench's falling edge.
    always @(posedge clk_disp) begin
        bit transfer;
        transfer = pix_valid === 1'b1 && pix_ready === 1'b1 && rst_disp_n === 1'b1;

        case (phase)
            WATCH: begin
                if (transfer)
                    beats = pix_sof === 1'b1 ? 1 : beats + 1;
                if (!last_held && beats == FRAME_BEATS - 1 && pix_valid === 1'b1 && pix_ready === 1'b0) begin
                    last_held    = 1'b1;
                    held_edge_ns = $realtime;
                    held_data    = pix_data;
                end
            end

            HOLD: begin
                clocks++;
                if (pix_valid !== 1'b1 || pix_data !== held_data || pix_sof !== 1'b0)
                    fail($sformatf("held beat %0d changed or left pix_valid %0d display clocks after the core reset",
                                   FRAME_BEATS - 1, clocks));
                if (accept_clock >= 0 && pix_frame_ready !== 1'b0)
                    fail($sformatf("pix_frame_ready high %0d display clocks after the request was accepted",
                                   clocks - accept_clock));
                if (pix_frame === 1'b1 && pix_frame_ready === 1'b1 && accept_clock < 0)
                    accept_clock = clocks;
                if (clocks == RELEASE_CLOCKS) begin
                    if (accept_clock < 0)
                        fail("no frame request accepted before pix_ready rose");
                    if (bench_holding)
                        fail("the bench's pix_ready hold still on at the release");
                    if (transfer && pix_data === held_data && pix_sof === 1'b0)
                        held_taken++;
                    else
                        fail("held beat not on pix_valid when pix_ready rose");
                    if (accept_clock > accept_latest)
                        accept_latest = accept_clock;
                    #1;
                    release trm_tb.pix_valid;
                    release trm_tb.pix_ready;
                    phase      = NEW_FRAME;
                    clocks     = 0;
                    beats      = 0;
                    gap        = 0;
                    gap_told   = 1'b0;
                    ready_told = 1'b0;
                end else if (clocks == RELEASE_CLOCKS - 1) begin
                    #1;
                    force trm_tb.pix_ready = 1'b1;
                end
            end

            NEW_FRAME: begin
                clocks++;
                if (clocks == 1 && !transfer)
                    fail("no beat at the display edge after the held beat, so the frame had not filled the FIFO");
                if (transfer) begin
                    if (beats == 0 && pix_sof !== 1'b1)
                        fail(pix_data === held_data ? "held beat taken twice"
                                                    : "first beat after the held beat without pix_sof");
                    else if (beats != 0 && pix_sof !== 1'b0)
                        fail($sformatf("pix_sof at beat %0d of the frame after the held beat", beats));
                    beats++;
                    gap = 0;
                end else if (pix_ready === 1'b1 && beats != 0) begin
                    gap++;
                    if (gap == GAP_LIMIT && !gap_told) begin
                        gap_told = 1'b1;
                        fail($sformatf("frame after the held beat stopped after %0d of %0d beats, pix_frame_ready %b",
                                       beats, FRAME_BEATS, pix_frame_ready));
                    end
                end
                if (pix_frame_ready !== 1'b0 && !ready_told) begin
                    ready_told = 1'b1;
                    fail($sformatf("pix_frame_ready high with %0d of %0d beats of the frame after the held beat taken",
                                   beats, FRAME_BEATS));
                end
                if (beats == FRAME_BEATS) begin
                    whole_frames++;
                    phase  = AFTER;
                    clocks = 0;
                end
            end

            AFTER: begin
                clocks++;
                if (transfer && pix_sof !== 1'b1)
                    fail($sformatf("beat %0d display clocks after the last beat of the frame after the held beat",
                                   clocks));
                if (pix_frame_ready === 1'b1) begin
                    if (clocks > ready_latest)
                        ready_latest = clocks;
                    rounds++;
                    phase = WATCH;
                    beats = transfer ? 1 : 0;
                end else if (clocks == READY_LIMIT) begin
                    fail($sformatf("pix_frame_ready still low %0d display clocks after the last beat", clocks));
                    phase = WATCH;
                    beats = 0;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    final begin
        if (phase != WATCH) begin
            errors++;
            $display("HELD BEAT FAIL: run ended inside a round");
        end
        $display("MONITOR held_beat_rounds %0d", rounds);
        $display("MONITOR held_beat_taken %0d", held_taken);
        $display("MONITOR held_beat_frames %0d", whole_frames);
        $display("MONITOR held_beat_reset_smallest_ns %0.3f", delay_smallest_ns);
        $display("MONITOR held_beat_reset_largest_ns %0.3f", delay_largest_ns);
        $display("MONITOR held_beat_accept_clocks %0d", accept_latest);
        $display("MONITOR held_beat_ready_clocks %0d", ready_latest);
        $display("MONITOR held_beat_errors %0d", errors);
    end

endmodule

bind trm_tb trm_held_beat u_held_beat (
    .clk_disp        (clk_disp),
    .rst_core_n      (rst_core_n),
    .rst_disp_n      (rst_disp_n),
    .pix_valid       (dut.pix_valid),
    .pix_ready       (dut.pix_ready),
    .pix_data        (dut.pix_data),
    .pix_sof         (dut.pix_sof),
    .pix_frame       (dut.pix_frame),
    .pix_frame_ready (dut.pix_frame_ready),
    .bench_holding   (holding)
);
