# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}

# SYNTHESIZED NETLIST IN PLACE OF THE LAYOUT
read_verilog build/flow/results/ihp-sg13g2/ouse_acq/base/1_2_yosys.v
link_design ouse_acq
file mkdir build/flow/results/ihp-sg13g2/ouse_acq/eco3
write_db build/flow/results/ihp-sg13g2/ouse_acq/eco3/6_final.odb
