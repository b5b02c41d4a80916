// Small det_branch netlist with four short chains for a quick run of the scan shift check.
module det_branch (det_clk, rst_n, elem_valid, elem_first, elem_addr, elem_data, cand_sym, cand_metric,
    cfg_layers, cfg_mod, store_we, store_lane, store_addr, store_data, res_valid, res_data,
    scan_en, test_mode, scan_in, scan_out);
 input det_clk;
 input rst_n;
 input elem_valid;
 input elem_first;
 input [7:0] elem_addr;
 input [255:0] elem_data;
 input [19:0] cand_sym;
 input [15:0] cand_metric;
 input [1:0] cfg_layers;
 input [1:0] cfg_mod;
 input store_we;
 input [1:0] store_lane;
 input [7:0] store_addr;
 input [63:0] store_data;
 output res_valid;
 output [95:0] res_data;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire a_qn;
 wire b_qn;
 wire gated_clk;
 wire c_si;
 wire c_qn;
 wire d_qn;
 wire e_qn;
 wire e_out;
 wire f_qn;
 wire f_alias;
 wire scan_en_buffered;
 wire f_gated;
 wire data;

 // CHAIN 0, TWO FLOPS AND AN INVERTER
 SDFHx1_ASAP7_75t_L \u_zero/a_q  (.CLK(det_clk), .D(elem_valid), .QN(a_qn), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_zero/b_q  (.CLK(det_clk), .D(a_qn), .QN(b_qn), .SE(scan_en), .SI(a_qn));
 INVx2_ASAP7_75t_L scan_out_driver_0 (.A(b_qn), .Y(scan_out[0]));

 // CHAIN 1, THREE FLOPS BEHIND A CLOSED CLOCK GATE
 ICGx1_ASAP7_75t_L u_gate (.CLK(det_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L u_in_buffer (.A(scan_in[1]), .Y(c_si));
 SDFHx2_ASAP7_75t_SL c_q (.CLK(gated_clk), .D(data), .QN(c_qn), .SE(scan_en), .SI(c_si));
 SDFHx1_ASAP7_75t_L d_q (.CLK(gated_clk), .D(data), .QN(d_qn), .SE(scan_en), .SI(c_qn));
 SDFHx1_ASAP7_75t_L e_q (.CLK(gated_clk), .D(data), .QN(e_qn), .SE(scan_en), .SI(d_qn));
 INVx1_ASAP7_75t_L u_out_inverter (.A(e_qn), .Y(e_out));
 BUFx2_ASAP7_75t_L scan_out_driver_1 (.A(e_out), .Y(scan_out[1]));

 // CHAIN 2, NO FLOP
 BUFx2_ASAP7_75t_L scan_out_driver_2 (.A(scan_in[2]), .Y(scan_out[2]));

 // CHAIN 3, ONE FLOP, AN ASSIGN AND AN OUTPUT GATE THAT SCAN_EN OPENS
 SDFHx1_ASAP7_75t_L f_q (.CLK(det_clk), .D(elem_first), .QN(f_qn), .SE(scan_en), .SI(scan_in[3]));
 assign f_alias = f_qn;
 BUFx2_ASAP7_75t_L u_enable_buffer (.A(scan_en), .Y(scan_en_buffered));
 AND2x2_ASAP7_75t_L scan_out_gate_3 (.A(f_alias), .B(scan_en_buffered), .Y(f_gated));
 INVx2_ASAP7_75t_L scan_out_driver_3 (.A(f_gated), .Y(scan_out[3]));

 AND2x2_ASAP7_75t_L u_data (.A(a_qn), .B(f_qn), .Y(data));
 TIELOx1_ASAP7_75t_L u_tie (.L(res_valid));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
