.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane PASS, snap_top PASS) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS          156.6      23.0
snap_lane  func   TT          179.4      12.4
snap_lane  func   FF          191.6       8.4
snap_lane  shift  SS          266.0      23.0
snap_lane  shift  TT          438.5      12.4
snap_lane  shift  FF          531.8       8.4
snap_top   func   SS          143.7      21.8
snap_top   func   TT          226.6      12.9
snap_top   func   FF          273.3       6.1
snap_top   shift  SS          647.2      21.8
snap_top   shift  TT          706.5      12.9
snap_top   shift  FF          738.7       6.1
flat       func   SS          142.5      21.8
flat       func   FF          288.3       6.1
flat       shift  SS          265.6      21.8
flat       shift  FF          531.5       6.1
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: u_rx_fifo.g_entry[1].stored[30]$_DFF_P_/QN to scan_out[3]
- snap_lane func SS hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane func TT setup: u_rx_fifo.g_entry[1].stored[30]$_DFF_P_/QN to scan_out[3]
- snap_lane func TT hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane func FF setup: u_rx_fifo.g_entry[1].stored[30]$_DFF_P_/QN to scan_out[3]
- snap_lane func FF hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane shift SS setup: u_rx_fifo.g_entry[6].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane shift TT setup: u_rx_fifo.g_entry[1].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane shift FF setup: u_rx_fifo.g_entry[1].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_top func SS setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func SS hold: slice_cycle[8]$_SDFF_PP0_/QN to slice_latency[10]$_SDFF_PP0_/SI
- snap_top func TT setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func TT hold: slice_rei_credit[2]$_SDFF_PP0_/QN to u_replay.g_lane[2].credits[0]$_SDFF_PP0_/SI
- snap_top func FF setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_/QN to u_regs.read_select[17]$_DFFE_PP_/SI
- snap_top shift SS setup: u_ring.req_write_data[9]$_DFFE_PP_/QN to u_regs.held_data[9]$_DFFE_PP_/D
- snap_top shift SS hold: slice_cycle[8]$_SDFF_PP0_/QN to slice_latency[10]$_SDFF_PP0_/SI
- snap_top shift TT setup: u_ring.req_write_data[9]$_DFFE_PP_/QN to u_regs.held_data[9]$_DFFE_PP_/D
- snap_top shift TT hold: slice_rei_credit[2]$_SDFF_PP0_/QN to u_replay.g_lane[2].credits[0]$_SDFF_PP0_/SI
- snap_top shift FF setup: u_regs.ack_read_data[26]$_DFFE_PP_/QN to u_ring.frame_data[26]$_DFFE_PP_/D
- snap_top shift FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_/QN to u_regs.read_select[17]$_DFFE_PP_/SI
- flat func SS setup: scan_in[12] to u_lane3/u_deskew.g_entry[9].stored[11]$_DFF_P_
- flat func SS hold: slice_cycle[8]$_SDFF_PP0_ to slice_latency[10]$_SDFF_PP0_
- flat func FF setup: u_lane3/u_rx_out.g_rei_entry[6].stored[51]$_DFF_P_ to scan_out[14]
- flat func FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_ to u_regs.read_select[17]$_DFFE_PP_
- flat shift SS setup: u_lane0/u_rx_fifo.g_entry[1].stored[70]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift SS hold: slice_cycle[8]$_SDFF_PP0_ to slice_latency[10]$_SDFF_PP0_
- flat shift FF setup: u_lane0/u_rx_fifo.g_entry[1].stored[70]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_ to u_regs.read_select[17]$_DFFE_PP_
