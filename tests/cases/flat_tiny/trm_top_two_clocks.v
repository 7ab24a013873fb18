// ============================================================================
// trm_top_two_clocks.v
// Test input of the flat clock checks, top netlist with clk_disp
// ============================================================================

module trm_top (clk_core, clk_disp, rst_core_n, rst_disp_n, data_in, data_out, pix_enable, pix_in, pix_out);
    input  clk_core;
    input  clk_disp;
    input  rst_core_n;
    input  rst_disp_n;
    input  data_in;
    output data_out;
    input  pix_enable;
    input  pix_in;
    output pix_out;

    wire n0, n1, n2, n3, n4;
    wire clk_disp_buffered, clk_disp_gated, p0;

    // Core clock
    sg13g2_dfrbpq_1 u_launch (.CLK(clk_core), .D(data_in), .RESET_B(rst_core_n), .Q(n0));
    trm_part u_part0 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n0), .q(n1));
    trm_part u_part1 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n1), .q(n2));
    trm_part u_part2 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n2), .q(n3));
    trm_part u_part3 (.clk_core(clk_core), .rst_core_n(rst_core_n), .d(n3), .q(n4));
    sg13g2_dfrbpq_1 u_capture (.CLK(clk_core), .D(n4), .RESET_B(rst_core_n), .Q(data_out));

    // Display clock
    sg13g2_buf_1 u_disp_clock_buffer (.A(clk_disp), .X(clk_disp_buffered));
    sg13g2_lgcp_1 u_pix_gate (.CLK(clk_disp), .GATE(pix_enable), .GCLK(clk_disp_gated));
    sg13g2_dfrbpq_1 u_pix_launch (.CLK(clk_disp_gated), .D(pix_in), .RESET_B(rst_disp_n), .Q(p0));
    sg13g2_dfrbpq_1 u_pix_capture (.CLK(clk_disp_buffered), .D(p0), .RESET_B(rst_disp_n), .Q(pix_out));
endmodule
