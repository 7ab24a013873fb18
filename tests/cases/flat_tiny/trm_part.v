// ============================================================================
// trm_part.v
// Test input of the flat timing checks, partition netlist
// ============================================================================

module trm_part (clk_core, rst_core_n, d, q);
    input  clk_core;
    input  rst_core_n;
    input  d;
    output q;

    wire clk_buffered;
    wire d_buffered;

    sg13g2_buf_1 u_clock_buffer (.A(clk_core), .X(clk_buffered));
    sg13g2_buf_1 u_data_buffer (.A(d), .X(d_buffered));
    sg13g2_dfrbpq_1 u_register (.CLK(clk_buffered), .D(d_buffered), .RESET_B(rst_core_n), .Q(q));
endmodule
