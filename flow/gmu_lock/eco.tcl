# Lock partition ECO settings

# Repair setup to 15 ps and hold to 10 ps, because rerouting the changed
# nets took up to 12 ps of setup and 3 ps of hold from the estimate, and
# flat timing needs 6 ps of hold inside the block
set eco_setup_margin 15.0
set eco_hold_margin 10.0

# Buffer the long lane-to-bank nets on their extracted wires
set eco_max_wire_length 100
set eco_slew_margin 15
set eco_cap_margin 10

# Split banks 0 and 1 off the leaf net that hangs them 33 um from its buffer
set eco_clock_buffer BUFx8_ASAP7_75t_L
set eco_clock_groups {
  clock_bank0 clknet_4_0__leaf_clk_regs {g_bank\[0\].u_bank.*}
  clock_bank1 clknet_4_0__leaf_clk_regs {g_bank\[1\].u_bank.*}
}

# Take the routed database to the views as it is. Both runs of the ECO
# above lost setup once their changed nets were routed and extracted: R6a
# read +16 ps on wire load models and -398 ps extracted, R7 read +16 ps on
# placement estimates and -302 ps extracted, against -87 ps for the routed
# database without an ECO (R5). In R7 the net from wire3402 to its seven
# loads came out at 60 fF and 10.3 kOhm, a detour through the crowded
# lane-to-bank channel that the estimate cannot see.
set eco_repair 0
