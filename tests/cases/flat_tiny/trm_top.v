// ============================================================================
// trm_top.v
// Test input of the flat timing checks, top netlist
// ============================================================================

module trm_top (clk_core, rst_core_n, data_in, data_out);
    input  clk_core;
    input  rst_core_n;
    input  data_in;
    output data_out;

    wire n0, n1, n2, n3, n4;

    sg13g2_dfrbpq_1 u_launch (.CLK(clk_core), .D(data_in), .RESET_B(rst_core_n), .Q(n0));
    trm_part u_part0 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n0), .q(n1));
    trm_part u_part1 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n1), .q(n2));
    trm_part u_part2 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n2), .q(n3));
    trm_part u_part3 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n3), .q(n4));
    sg13g2_dfrbpq_1 u_capture (.CLK(clk_core), .D(n4), .RESET_B(rst_core_n), .Q(data_out));
endmodule
