module first_x_trace;

  // first unknown value on each stage from the qualifier table to the pixel output
  `define FIRST_X(name, signal) \
    bit seen_``name; \
    always @(posedge olivenite_lut_tb.dut.clk) \
      if (!seen_``name && $isunknown(signal)) begin \
        seen_``name = 1'b1; \
        $display("first X at %0.1f ns: %s = %h", $realtime, `"signal`", signal); \
      end

  `FIRST_X(param_data, olivenite_lut_tb.dut.u_slice0.rb_param_data)
  `FIRST_X(unit0_out, olivenite_lut_tb.dut.u_slice0.chain[1])
  `FIRST_X(unit1_out, olivenite_lut_tb.dut.u_slice0.chain[2])
  `FIRST_X(write_data, olivenite_lut_tb.dut.u_slice0.write_data)
  `FIRST_X(vertex0, olivenite_lut_tb.dut.u_slice0.vertex[0])
  `FIRST_X(vertex1, olivenite_lut_tb.dut.u_slice0.vertex[1])
  `FIRST_X(slice0_products, {olivenite_lut_tb.dut.u_slice0.prod_r, olivenite_lut_tb.dut.u_slice0.prod_g, olivenite_lut_tb.dut.u_slice0.prod_b})
  `FIRST_X(pixel_out, olivenite_lut_tb.dut.pix_out_rgb)

  // parameter words sent with X, and whether their qualifier was enabled
  int unknown_words;
  always @(posedge olivenite_lut_tb.dut.clk)
    if (olivenite_lut_tb.dut.u_slice0.rb_param_valid && $isunknown(olivenite_lut_tb.dut.u_slice0.rb_param_data)) begin
      if (unknown_words == 0 || olivenite_lut_tb.dut.u_slice0.rb_param_enable)
        $display("X parameter word at %0.1f ns: pass %0d unit %0d word %0d enable %b", $realtime,
                 olivenite_lut_tb.dut.u_slice0.rb_pass, olivenite_lut_tb.dut.u_slice0.rb_param_unit,
                 olivenite_lut_tb.dut.u_slice0.rb_param_word, olivenite_lut_tb.dut.u_slice0.rb_param_enable);
      unknown_words++;
    end

  final $display("X parameter words sent to slice 0: %0d", unknown_words);

endmodule
