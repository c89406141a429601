Floorplan check on a faulty configuration
=========================================

``make check-floorplan-fault`` runs the floorplan check on the placed
channel (channel-place-3) with ``tests/cases/floorplan_wrong_layer.mk``, a
copy of the channel's configuration that routes up to TopMetal1. The
target passes only when the check fails. It did, on that item alone::

   PASS utilization: 52.6% of 933781 um2 of rows at the floorplan (target 52 +/- 2%)
   FAIL routing layers: MAX_ROUTING_LAYER TopMetal1, wanted Metal5
   PASS supply pins: on ['TopMetal1'], wanted TopMetal1
   PASS pins cnv_*: 65 of 65 on the west edge
   PASS pin smp_clk: 1 of 1 on the east edge
   PASS pins ctl_* rd_* res_* smp_rst_n scan_*: 208 of 208 on the east edge
   PASS capture SRAMs: 4 found, R0 with pins south, in the eastern 1750 um and 20 um or more from the north and east edges
   PASS hold rows: 4 of 4 SRAMs have a soft blockage strip under their pins
   PASS scan flops: 3914 of 3914 flops scanned, 0 exempt
   FAIL check_floorplan channel: 1 item(s) missed

Before the RTL existed, the same check run on a results folder without a
placed database failed on the read::

   FAIL read: FileNotFoundError: build/flow/results/ihp-sg13g2/dpdcap_channel/base/3_3_place_gp.odb
   FAIL check_floorplan channel: 1 item(s) missed

The floorplan utilization item also failed for real once, on
channel-place-1 (49.7%), as told in ``channel_place_1``.
