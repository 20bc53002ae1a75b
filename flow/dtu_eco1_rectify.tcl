# ============================================================================
# dtu_eco1_rectify.tcl    Difference terms of the release 1.1 read data
# ============================================================================

# Release 1.0 nets
# The read multiplexer already decodes ID and STATUS from the registered
# address, and the load condition of a register read feeds the load
# multiplexer of every read data bit. Net names are those of the release
# netlist.
set id_read      [start_net _071364_]
set status_read  [start_net _063857_]
set read_load    [start_net _020319_]
set core_dropped [register_output {u_regs.core_dropped$_DFFE_PN0P_} Q]

# ID version 0x02, bit 8
# The register side of the load multiplexer, ahead of the merge with trace
# read data, so the trace read path keeps its length.
insert_term {u_ahb.ahb_hrdata[8]} _150665_ B1 sg13g2_xor2_1 [list A - B $id_read]

# ID version 0x02, bit 9
# Synthesis merged this bit's register and trace branches into one gate at
# D, so the term sits at D with the load condition of a register read.
# Release 1.0 reads the bit as 0 from ID, so the OR sets it.
insert_term {u_ahb.ahb_hrdata[9]} {u_ahb.ahb_hrdata[9]$_DFFE_PN0P_} D sg13g2_a21o_1 \
    [list A1 $read_load A2 $id_read B1 -]

# STATUS.CORE_DROPPED, bit 10
# Release 1.0 reads STATUS[10] as 0, so the OR carries the sticky bit.
insert_term {u_ahb.ahb_hrdata[10]} _150668_ B1 sg13g2_a21o_1 [list A1 $status_read A2 $core_dropped B1 -]
