// ============================================================================
// trm_notice_split.sv
// Link changes between clock edges, taken on different edges
// ============================================================================

`timescale 1ns/1ps

module trm_notice_split (
    input  logic clk_core,
    input  logic clk_disp,
    input  logic rst_core_n,
    input  logic rst_disp_n,
    input  logic rst_core_port_n,
    input  logic rst_disp_port_n,

    // display side
    input  logic disp_link_up,
    input  logic load,
    input  logic pix_valid,
    input  logic pix_ready,

    // core side
    input  logic core_link_up,
    input  logic frame_start,
    input  logic frame_pending_sync,
    input  logic frame_running,
    input  logic frame_ack,
    input  logic frame_launched
);

    // A link_up that changes between two edges of its own clock reaches its
    // registers through paths of different delay, so they can take the
    // change at different edges. At the first edge after such a change the
    // late registers take their next value as with the old link_up, and the
    // early ones as with the new. The simulator takes every change at one
    // edge, so the late registers are deposited 1 ps after that edge, once
    // the design's own updates are done.
    //
    //   side      late registers                      early registers
    //   display   u_serializer.pix_valid              u_serializer.pix_data
    //   core      u_link_core.frame_ack,              frame_start_east
    //             u_link_core.frame_launched
    //
    // A change in the time step of an edge of its own clock, or while its
    // own domain is in reset, has no split. Any other change also fails the
    // run, since link_up must be a function of its own clock's registers.
    int unsigned errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("NOTICE FAIL at %t: %s", $realtime, message);
    endtask

    realtime disp_edge_ns = -1.0;
    realtime core_edge_ns = -1.0;

    always @(posedge clk_disp) disp_edge_ns = $realtime;
    always @(posedge clk_core) core_edge_ns = $realtime;

    // ------------------------------------------------------------------------
    // Values with the link up
    // ------------------------------------------------------------------------
    // Each is the last value computed while link_up was high, which is the
    // value just before a fall whichever order the simulator takes the
    // change and its fan-out in. The only input that changes between edges
    // is pix_ready, at falling edges, and the cases hold it high.
    logic load_up        = 1'b0;
    logic frame_start_up = 1'b0;

    always @(load or disp_link_up)
        if (disp_link_up === 1'b1)
            load_up = load;

    always @(frame_start or core_link_up)
        if (core_link_up === 1'b1)
            frame_start_up = frame_start;

    // ------------------------------------------------------------------------
    // Link changes between edges
    // ------------------------------------------------------------------------
    logic        disp_link_last     = 1'b0;
    logic        core_link_last     = 1'b0;
    bit          disp_split_pending = 1'b0;
    bit          core_split_pending = 1'b0;
    logic        disp_link_before;
    logic        core_link_before;
    int unsigned disp_off_edge      = 0;
    int unsigned core_off_edge      = 0;

    always @(disp_link_up) begin
        if (rst_disp_n === 1'b1 && disp_link_up !== disp_link_last && $realtime != disp_edge_ns) begin
            disp_off_edge++;
            fail($sformatf("display link_up turned %b to %b between clk_disp edges", disp_link_last, disp_link_up));
            if (!disp_split_pending) begin
                disp_split_pending = 1'b1;
                disp_link_before   = disp_link_last;
            end
        end
        disp_link_last = disp_link_up;
    end

    always @(core_link_up) begin
        if (rst_core_n === 1'b1 && core_link_up !== core_link_last && $realtime != core_edge_ns) begin
            core_off_edge++;
            fail($sformatf("core link_up turned %b to %b between clk_core edges", core_link_last, core_link_up));
            if (!core_split_pending) begin
                core_split_pending = 1'b1;
                core_link_before   = core_link_last;
            end
        end
        core_link_last = core_link_up;
    end

    // ------------------------------------------------------------------------
    // Display side: pix_valid late
    // ------------------------------------------------------------------------
    int unsigned disp_splits = 0;

    always @(posedge clk_disp) begin
        if (disp_split_pending) begin
            logic load_old;
            logic valid_late;
            disp_split_pending = 1'b0;
            load_old   = disp_link_before === 1'b1 && load_up === 1'b1;
            valid_late = load_old || (pix_valid === 1'b1 && pix_ready !== 1'b1);
            if (rst_disp_n === 1'b1 && disp_link_up !== disp_link_before) begin
                #1ps;
                if (rst_disp_n === 1'b1 && u_serializer.pix_valid !== valid_late) begin
                    force u_serializer.pix_valid = valid_late;
                    release u_serializer.pix_valid;
                    disp_splits++;
                    $display("NOTICE split at %t: u_serializer.pix_valid took %b with the old link_up, pix_data took the new",
                             $realtime, valid_late);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side: frame_ack and frame_launched late
    // ------------------------------------------------------------------------
    int unsigned core_splits = 0;

    always @(posedge clk_core) begin
        if (core_split_pending) begin
            logic start_old;
            logic ack_late;
            logic launched_late;
            core_split_pending = 1'b0;
            start_old     = core_link_before === 1'b1 && frame_start_up === 1'b1;
            ack_late      = start_old || (frame_ack === 1'b1 && frame_pending_sync === 1'b1);
            launched_late = start_old || (frame_launched === 1'b1 && frame_running !== 1'b1);
            if (rst_core_n === 1'b1 && core_link_up !== core_link_before) begin
                #1ps;
                if (rst_core_n === 1'b1 && (u_link_core.frame_ack !== ack_late
                                            || u_link_core.frame_launched !== launched_late)) begin
                    force u_link_core.frame_ack      = ack_late;
                    force u_link_core.frame_launched = launched_late;
                    release u_link_core.frame_ack;
                    release u_link_core.frame_launched;
                    core_splits++;
                    $display("NOTICE split at %t: frame_ack %b and frame_launched %b with the old link_up, frame_start_east with the new",
                             $realtime, ack_late, launched_late);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset coverage
    // ------------------------------------------------------------------------
    // Each reset's fall is logged with its offset after the last edge of the
    // other domain's clock, and counted when it falls where the notice
    // matters: a core reset while beats stream, a display reset in the core
    // cycle with frame_start high.
    bit          streaming      = 1'b0;
    bit          start_in_cycle = 1'b0;
    int unsigned core_resets    = 0;
    int unsigned core_streaming = 0;
    int unsigned disp_resets    = 0;
    int unsigned disp_in_start  = 0;

    always @(posedge clk_disp)
        streaming = rst_disp_n === 1'b1 && load === 1'b1 && pix_ready === 1'b1;

    // taken after the edge's updates, so that it holds the whole cycle's value
    always @(posedge clk_core) begin
        #1ps;
        start_in_cycle = frame_start === 1'b1;
    end

    always @(negedge rst_core_port_n) begin
        if (rst_disp_port_n === 1'b1) begin
            core_resets++;
            if (streaming)
                core_streaming++;
            $display("NOTICE core reset at %t, %0.3f ns after a clk_disp edge%s", $realtime,
                     $realtime - disp_edge_ns, streaming ? ", beats streaming" : "");
        end
    end

    always @(negedge rst_disp_port_n) begin
        if (rst_core_port_n === 1'b1) begin
            bit in_start;
            in_start = start_in_cycle && $realtime > core_edge_ns + 0.001;
            disp_resets++;
            if (in_start)
                disp_in_start++;
            $display("NOTICE display reset at %t, %0.3f ns after a clk_core edge%s", $realtime,
                     $realtime - core_edge_ns, in_start ? ", frame_start high" : "");
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    initial $display("MONITOR notice_split 1");

    final begin
        $display("MONITOR notice_display_off_edge %0d", disp_off_edge);
        $display("MONITOR notice_core_off_edge %0d", core_off_edge);
        $display("MONITOR notice_display_splits %0d", disp_splits);
        $display("MONITOR notice_core_splits %0d", core_splits);
        $display("MONITOR notice_core_resets %0d", core_resets);
        $display("MONITOR notice_core_resets_streaming %0d", core_streaming);
        $display("MONITOR notice_display_resets %0d", disp_resets);
        $display("MONITOR notice_display_resets_frame_start %0d", disp_in_start);
        $display("MONITOR notice_errors %0d", errors);
    end

endmodule

bind trm_top trm_notice_split u_notice_split (
    .clk_core           (clk_core),
    .clk_disp           (clk_disp),
    .rst_core_n         (rst_core_sync_n),
    .rst_disp_n         (rst_disp_sync_n),
    .rst_core_port_n    (rst_core_n),
    .rst_disp_port_n    (rst_disp_n),
    .disp_link_up       (disp_link_up),
    .load               (u_serializer.load),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .core_link_up       (core_link_up),
    .frame_start        (frame_start),
    .frame_pending_sync (u_link_core.frame_pending_sync),
    .frame_running      (frame_running_east),
    .frame_ack          (u_link_core.frame_ack),
    .frame_launched     (u_link_core.frame_launched)
);
