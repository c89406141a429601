set design [open designs/dpdcap_top.json]
set files [regexp -all -inline {rtl/[a-z0-9_]+\.sv} [read $design]]
close $design
yosys read_slang {*}$files --top dpdcap_top --blackboxed-module dpdcap_channel
