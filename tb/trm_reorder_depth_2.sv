// ============================================================================
// trm_reorder_depth_2.sv
// Testbench top that sets REORDER_DEPTH to 2
// ============================================================================

// The bench instantiates trm_top without parameters, and the simulator sets
// parameters of top modules only, so this second top overrides the value.
module trm_reorder_depth_2;

    defparam trm_tb.dut.REORDER_DEPTH = 2;

    initial $display("MONITOR reorder_depth %0d", trm_tb.dut.u_reorder.DEPTH);

endmodule
