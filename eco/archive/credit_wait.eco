# ============================================================================
# credit_wait.eco
# Release 1.2: ERROR bit 6 CREDIT_WAIT in metal
# ============================================================================

base    1.1
release 1.2
patch   eco/credit_wait.patch

# Each net of the base named below was found by scripts/eco_match.py, which
# simulates the base's routed netlist and the synthesized netlist of the
# patched RTL from the same register values and matches their nets. The
# change is proved by the sign-off's equivalence checks. The comments give
# each function in terms of the patched RTL (core_registers.sv,
# host_ahb_slave.sv, issue_stage.sv).

# ---------------------------------------------------------------- payload bit 6
# Island x05y00, 17 um from the port and 9 um from the bridge_wdata[5] flop.
# The flop takes ahb_hwdata[6] through a port buffer and is clocked, as bits
# 0 to 5 are, by the payload clock gate, whose tree leaf is
# clknet_0__023255_. Its QN is bridge_wdata[6] inverted.
#
# The port path needs about 25 ps more at FF for hold (-13.4 ps with the
# port buffer alone), since the gated clock reaches the flop 69 ps after
# hclk. Three more spare buffers, in the islands beside x05y00, give it that,
# as the hold buffers of bits 0 to 5 do.
net credit_wait_hwdata_0
net credit_wait_hwdata_1
net credit_wait_hwdata_2
net credit_wait_hwdata
disconnect spare_x05y00_buf_0 A
connect    spare_x05y00_buf_0 A ahb_hwdata[6]
connect    spare_x05y00_buf_0 Y credit_wait_hwdata_0
disconnect spare_x04y00_buf_0 A
connect    spare_x04y00_buf_0 A credit_wait_hwdata_0
connect    spare_x04y00_buf_0 Y credit_wait_hwdata_1
disconnect spare_x04y00_buf_1 A
connect    spare_x04y00_buf_1 A credit_wait_hwdata_1
connect    spare_x04y00_buf_1 Y credit_wait_hwdata_2
disconnect spare_x06y00_buf_0 A
connect    spare_x06y00_buf_0 A credit_wait_hwdata_2
connect    spare_x06y00_buf_0 Y credit_wait_hwdata

disconnect spare_x05y00_dff_0 D
connect    spare_x05y00_dff_0 D credit_wait_hwdata
clock_pin  spare_x05y00_dff_0 CLK clknet_0__023255_

# bridge_wdata[6] itself, driven up the 170 um to the flag's island by the
# island's inverter and buffer and a buffer of island x05y04 half way
net credit_wait_wdata_n
net credit_wait_wdata_0
net credit_wait_wdata_1
net credit_wait_wdata
connect    spare_x05y00_dff_0 QN credit_wait_wdata_n
disconnect spare_x05y00_inv_0 A
connect    spare_x05y00_inv_0 A credit_wait_wdata_n
connect    spare_x05y00_inv_0 Y credit_wait_wdata_0
disconnect spare_x05y00_buf_1 A
connect    spare_x05y00_buf_1 A credit_wait_wdata_0
connect    spare_x05y00_buf_1 Y credit_wait_wdata_1
disconnect spare_x05y04_buf_0 A
connect    spare_x05y04_buf_0 A credit_wait_wdata_1
connect    spare_x05y04_buf_0 Y credit_wait_wdata

# ---------------------------------------------------------------- flag
# Island x05y07, 12 um from the issue logic that holds the set term. The
# flop is on clk, where the spares sit from the tree on.
#
# set  = credit_wait (issue_stage) = _063082_ & _062922_, where net13084
#        and net13113 are their complements
# hold = credit_wait_flag & !credit_wait_clear, where credit_wait_clear =
#        write_access & (bridge_index == ERROR_INDEX) & bridge_wdata[6] and
#        _028835_ = write_access & (bridge_index == ERROR_INDEX)
# next = !core_reset & (set | hold), where net8761 = !core_reset
net credit_wait_set
disconnect spare_x05y07_nor_0 A
disconnect spare_x05y07_nor_0 B
connect    spare_x05y07_nor_0 A net13084
connect    spare_x05y07_nor_0 B net13113
connect    spare_x05y07_nor_0 Y credit_wait_set

# hold = !(clear_enable & bridge_wdata[6] | !credit_wait_flag)
net credit_wait_flag_n
net credit_wait_hold
disconnect spare_x05y07_aoi21_0 A1
disconnect spare_x05y07_aoi21_0 A2
disconnect spare_x05y07_aoi21_0 B
connect    spare_x05y07_aoi21_0 A1 _028835_
connect    spare_x05y07_aoi21_0 A2 credit_wait_wdata
connect    spare_x05y07_aoi21_0 B  credit_wait_flag_n
connect    spare_x05y07_aoi21_0 Y  credit_wait_hold

# next = !(!((set | hold) & !core_reset))
net credit_wait_next_n
disconnect spare_x05y07_oai21_0 A1
disconnect spare_x05y07_oai21_0 A2
disconnect spare_x05y07_oai21_0 B
connect    spare_x05y07_oai21_0 A1 credit_wait_set
connect    spare_x05y07_oai21_0 A2 credit_wait_hold
connect    spare_x05y07_oai21_0 B  net8761
connect    spare_x05y07_oai21_0 Y  credit_wait_next_n

net credit_wait_next
disconnect spare_x05y07_inv_1 A
connect    spare_x05y07_inv_1 A credit_wait_next_n
connect    spare_x05y07_inv_1 Y credit_wait_next

disconnect spare_x05y07_dff_0 D
connect    spare_x05y07_dff_0 D  credit_wait_next
connect    spare_x05y07_dff_0 QN credit_wait_flag_n

# ---------------------------------------------------------------- read data bit 6
# Island x04y05, 11 um from the bridge_rdata[6] flop. Its D net _028910_
# is read_value[6] of release 1.1, and _028909_ its complement. _028834_
# is !(bridge_index == ERROR_INDEX). The new read_value[6] is
# read_value[6] | (bridge_index == ERROR_INDEX) & credit_wait_flag.
net credit_wait_read
disconnect spare_x04y05_oai21_0 A1
disconnect spare_x04y05_oai21_0 A2
disconnect spare_x04y05_oai21_0 B
connect    spare_x04y05_oai21_0 A1 _028834_
connect    spare_x04y05_oai21_0 A2 credit_wait_flag_n
connect    spare_x04y05_oai21_0 B  _028909_
connect    spare_x04y05_oai21_0 Y  credit_wait_read

disconnect u_host_unit.u_core_registers.bridge_rdata[6]$_DFF_P_ D
connect    u_host_unit.u_core_registers.bridge_rdata[6]$_DFF_P_ D credit_wait_read

# ---------------------------------------------------------------- version 0x03
# Bit 0's one reader moves from its TIELO to bit 1's TIEHI.
tie_swap u_host_unit.u_ahb_slave.g_version[0].u_tie.g_low.u_cell u_host_unit.u_ahb_slave.g_version[1].u_tie.g_high.u_cell
