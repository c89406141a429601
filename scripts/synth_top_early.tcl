# top netlist for the early constraint check, with the channel left as a black box
yosys -import
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cells
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

set design [open designs/dpdcap_top.json]
set files [regexp -all -inline {rtl/[a-z0-9_]+\.sv} [read $design]]
close $design
yosys read_slang {*}$files --top dpdcap_top --blackboxed-module dpdcap_channel

synth -top dpdcap_top -flatten
yosys rename -wire
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean
stat
write_verilog -noattr -noexpr build/ci/dpdcap_top_early.v
