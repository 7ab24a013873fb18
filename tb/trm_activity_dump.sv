// ============================================================================
// trm_activity_dump.sv
// Net activity dump of the netlists under the testbench
// ============================================================================

`timescale 1ns/1ps

module trm_activity_dump;

    string   file;
    realtime from_ns = 0.0;
    realtime to_ns   = 0.0;

    // Only the nets of each netlist are dumped, not the cell models'
    // insides, which keeps the file small enough for the power analysis.
    initial begin
        if (!$value$plusargs("activity_vcd=%s", file))
            $fatal(1, "trm_activity_dump: +activity_vcd=FILE is required");
        void'($value$plusargs("activity_from_ns=%f", from_ns));
        void'($value$plusargs("activity_to_ns=%f", to_ns));

        // Clock gates held open through their test enable, for the bad input
        // of the standby check.
        if ($test$plusargs("activity_gates_open"))
            force trm_tb.dut.test_mode = 1'b1;

        $dumpfile(file);
        $dumpvars(1, trm_tb.dut);
        $dumpvars(1, trm_tb.dut.u_part0);
        $dumpvars(1, trm_tb.dut.u_part1);
        $dumpvars(1, trm_tb.dut.u_part2);
        $dumpvars(1, trm_tb.dut.u_part3);

        if (from_ns > 0.0) begin
            $dumpoff;
            #(from_ns);
            $dumpon;
        end
        if (to_ns > from_ns) begin
            #(to_ns - from_ns);
            $dumpoff;
        end
    end

endmodule
