# design
export PNR_NETLIST = build/grade/synth/niter_pfx.v
export PNR_SDC = flow/niter_pfx_1500_func.sdc
export PNR_SHIFT_SDC = flow/niter_pfx_1500_shift.sdc

# place
# R6 holds the block term of the ECO in its logic, so it keeps no reserve beyond the uncertainty
export DECISION_UNCERTAINTY = 21

# spare groups on a grid over the band between the macro rows, and in the quarters of the edit
# network, each with gates for a control term and flip-flops for a register stage or counter bit
export SPARE_GRID_COLUMNS = 6
export SPARE_GRID_ROWS = 3
export SPARE_EDIT_CELLS = u_edit.*
export SPARE_GROUP = NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2

# cts
# super-low threshold clock buffers shorten the tree, and with it the 5% derate that launch and
# capture branches pay below their common point
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
