set build $::env(BUILD)
read_db $build/10_eco.odb
source flow/setup.tcl

# FILL
# Plain fillers only, in both Vt flavours so that each gap matches its neighbours'
# implant. Decap cells carry M1 obstructions that can touch the routed pin
# access.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

connect_supplies
write_db $build/11_fill.odb
