[[mode]]
name = "wide"
sdc = ["constraints/dpdcap_top_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/dpdcap_top_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpdcap_top_shift.sdc"]

[[timing.port]]
name = "cnv_*"
modes = ["shift"]
input_ns = [0.4, 4.3]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["wide"]
input_ns = [0.0, 3.472]
output_ns = [0.0, 3.472]

[[timing.port]]
name = "scan_*"
modes = ["narrow"]
input_ns = [0.0, 6.944]
output_ns = [0.0, 6.944]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "dpdcap_channel"
lef = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/dpdcap_channel.lef"
gds = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/dpdcap_channel_slow.lib", typical = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/dpdcap_channel_typ.lib", fast = "build/flow/results/ihp-sg13g2/dpdcap_channel/base/dpdcap_channel_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_lnk_n", "rst_apb_n"]
reason = "asynchronous reset ports, each released through two-flop reset synchronizers in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_trigger*applied_rate", "u_clocking*wide_enable", "u_clocking*narrow_enable"]
reason = "the applied rate selects the clock mux side, and each side's enable is seen by the other side and by the sample domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer*write_gray", "u_linkout*read_gray", "u_framer*clear_request", "u_linkout*clear_ack", "u_linkout*clear_wanted"]
reason = "Gray-coded FIFO pointers and the four-phase FIFO clear handshake between the sample and link domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb*apply_request_apb", "u_apb*release_request", "u_apb*event_request", "u_apb*u_sync_event_request*sync_out", "u_apb*hold_full", "u_trigger*apply_ack", "u_trigger*drop_gray"]
reason = "apply, release and event handshakes between APB and the sample domain, and the Gray-coded drop count"

[[crossing]]
scheme = "qualified"
from = ["u_apb*hold_rate", "u_apb*hold_trigger_mode", "u_apb*hold_divider", "u_apb*hold_window", "u_apb*hold_delay", "u_apb*hold_phase"]
reason = "settings held in the APB domain until the apply handshake ends, copied when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb*event_flags"]
reason = "event flags held in the sample domain until the synchronized event request has been acknowledged"

[[crossing]]
scheme = "other"
from = ["u_apb*result_window", "u_apb*result_sum_tx", "u_apb*result_sum_obs", "u_apb*result_corr"]
reason = "the RES registers are loaded only while STATUS.results_ready is low and hold still while it is high, and software reads them after seeing that flag"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "dpdcap_channel/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after floorplanning and then led through the channels, whose scan inputs the RTL ties low and whose scan_en is low in functional operation; scan_out is tied low in the RTL until then"

[power]
workload = "test=workload,seed=1"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field uses these write data bits (Interface specification, Register map)"

[[crossing]]
scheme = "other"
from = ["u_linkout*", "u_apb*"]
to = ["scan_lockup_*"]
reason = "scan data only: where a chain of the top ends on a link-domain or APB-domain flop, its lockup latch passes that bit into a channel's scan input, which only shift uses, so in wide and narrow nothing captures it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan links into, between and out of the channel partitions, open while the sample clock is low"
