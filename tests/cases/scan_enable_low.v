// ============================================================================
// scan_enable_low.v : chain whose third register ignores scan_en
// ============================================================================

// The chain is stitched correctly, but the third register's SE pin is tied
// low, so it loads D in shift and the scan shift check must refuse it
module scan_case (clk, scan_en, scan_in, scan_out, data);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input data;

 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire stage_4;
 wire buffered;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx2_ASAP7_75t_L input_buffer (.A(scan_in),
    .Y(buffered));
 SDFHx1_ASAP7_75t_L first (.CLK(clk),
    .D(data),
    .QN(stage_1),
    .SE(scan_en),
    .SI(buffered));
 SDFHx1_ASAP7_75t_L second (.CLK(clk),
    .D(data),
    .QN(stage_2),
    .SE(scan_en),
    .SI(stage_1));
 SDFHx1_ASAP7_75t_L third (.CLK(clk),
    .D(data),
    .QN(stage_3),
    .SE(low),
    .SI(stage_2));
 SDFHx1_ASAP7_75t_L fourth (.CLK(clk),
    .D(data),
    .QN(stage_4),
    .SE(scan_en),
    .SI(stage_3));
 assign scan_out = stage_4;
endmodule
