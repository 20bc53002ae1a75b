# ==============================================================================
# occ_control.sby    Proof that the control bits hold while pulses run
# ==============================================================================

[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal step_delay.v
read_slang --top occ_control occ_control.sv dtu_occ.sv dtu_icg.sv dtu_clk_mux.sv dtu_sync.sv kit_cells.sv
prep -top occ_control

[files]
formal/occ_control.sv
formal/kit_cells.sv
formal/step_delay.v
rtl/dtu_occ.sv
rtl/dtu_icg.sv
rtl/dtu_clk_mux.sv
rtl/dtu_sync.sv
