# Small tiles for the flat timing checks

set out build/tests/flat_timing
if {[info exists ::env(OUT)]} { set out $::env(OUT) }

# Data inverters from each access unit's register to the lock partition,
# and clock buffers in front of the lock's registers. Variant setup takes
# longer than the 1176 ps clk period of func at SS, and variant hold delays
# the lock's clock past the access units' clock to Q.
set variants {met {2 0} setup {150 0} hold {0 16}}

# Write one level's netlist into its variant folder
proc write_level {folder level text} {
  file mkdir $folder/$level
  set channel [open $folder/$level/final.v w]
  puts -nonewline $channel $text
  close $channel
}

foreach {variant lengths} $variants {
  lassign $lengths data_chain clock_chain
  set folder $out/$variant

  # Write the access unit: input buffers, launch register and data chain.
  # The buffers keep the core_req_valid hold check met, because the tile's
  # inputs have no minimum delay.
  set text "module gmu_access (clk, scan_en, core_req_valid, req_valid);\n"
  append text "  input clk;\n  input scan_en;\n  input core_req_valid;\n  output req_valid;\n"
  append text "  wire launch_qn;\n"
  set previous core_req_valid
  for {set index 0} {$index < 4} {incr index} {
    append text "  wire hold_$index;\n"
    append text "  BUFx2_ASAP7_75t_R hold_buf_$index (.A($previous), .Y(hold_$index));\n"
    set previous hold_$index
  }
  append text "  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D($previous), .QN(launch_qn));\n"
  set previous launch_qn
  for {set index 0} {$index < $data_chain} {incr index} {
    append text "  wire data_$index;\n"
    append text "  INVx1_ASAP7_75t_R data_inv_$index (.A($previous), .Y(data_$index));\n"
    set previous data_$index
  }
  append text "  BUFx2_ASAP7_75t_R req_buf (.A($previous), .Y(req_valid));\n"
  append text "endmodule\n"
  write_level $folder gmu_access $text

  # Write the lock partition: clock chain and capture registers
  set text "module gmu_lock (clk, op_valid, res_valid);\n"
  append text "  input clk;\n  input \[3:0\] op_valid;\n  output \[3:0\] res_valid;\n"
  set previous clk
  for {set index 0} {$index < $clock_chain} {incr index} {
    append text "  wire clock_$index;\n"
    append text "  BUFx2_ASAP7_75t_R clock_buf_$index (.A($previous), .Y(clock_$index));\n"
    set previous clock_$index
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    append text "  DFFHQNx1_ASAP7_75t_R capture_$bit (.CLK($previous), .D(op_valid\[$bit\]), .QN(res_valid\[$bit\]));\n"
  }
  append text "endmodule\n"
  write_level $folder gmu_lock $text

  # Write the tile: four access units into the lock partition
  set text "module gmu_tile (clk, clk_reg, rst_n, regs_rst_n, scan_en, scan_mode, scan_in, scan_out,\n"
  append text "  core_req_valid, core_rsp_valid);\n"
  append text "  input clk;\n  input clk_reg;\n  input rst_n;\n  input regs_rst_n;\n"
  append text "  input scan_en;\n  input scan_mode;\n  input scan_in;\n  output scan_out;\n"
  append text "  input \[3:0\] core_req_valid;\n  output \[3:0\] core_rsp_valid;\n"
  append text "  wire \[3:0\] unit_request_valid;\n"
  append text "  TIELOx1_ASAP7_75t_R scan_tie (.L(scan_out));\n"
  for {set unit 0} {$unit < 4} {incr unit} {
    append text "  gmu_access u_access$unit (.clk(clk), .scan_en(scan_en),\n"
    append text "    .core_req_valid(core_req_valid\[$unit\]), .req_valid(unit_request_valid\[$unit\]));\n"
  }
  append text "  gmu_lock u_lock (.clk(clk), .op_valid(unit_request_valid), .res_valid(core_rsp_valid));\n"
  append text "endmodule\n"
  write_level $folder gmu_tile $text
  puts "flat timing case: $variant with $data_chain data inverters and $clock_chain lock clock buffers in $folder"
}
