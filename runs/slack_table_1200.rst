.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane OPEN, snap_top OPEN) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS           18.1      23.0
snap_lane  func   TT           69.6      12.4
snap_lane  func   FF           90.7       8.4
snap_lane  shift  SS          266.0      23.0
snap_lane  shift  TT          438.5      12.4
snap_lane  shift  FF          531.8       8.4
snap_top   func   SS           35.4      21.8
snap_top   func   TT           97.7      12.9
snap_top   func   FF          130.8       6.1
snap_top   shift  SS          647.2      21.8
snap_top   shift  TT          706.5      12.9
snap_top   shift  FF          738.7       6.1
flat       func   SS           25.7      21.8
flat       func   FF          124.0       6.1
flat       shift  SS          265.6      21.8
flat       shift  FF          531.5       6.1
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func SS hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane func TT setup: fab_tx_data[26] to u_tx_pipe.g_entry[1].stored[26]$_DFF_P_/D
- snap_lane func TT hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane func FF setup: fab_tx_data[21] to u_tx_pipe.g_entry[0].stored[21]$_DFF_P_/D
- snap_lane func FF hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane shift SS setup: u_rx_fifo.g_entry[6].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane shift TT setup: u_rx_fifo.g_entry[1].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_lane shift FF setup: u_rx_fifo.g_entry[1].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: u_rx_out.fab_rx_data[47]$_DFF_P_/QN to u_rx_out.fab_rx_data[56]$_DFF_P_/SI
- snap_top func SS setup: fab_rx2_ready to u_lane2/fab_rx_ready
- snap_top func SS hold: slice_cycle[8]$_SDFF_PP0_/QN to slice_latency[10]$_SDFF_PP0_/SI
- snap_top func TT setup: fab_rx2_ready to u_lane2/fab_rx_ready
- snap_top func TT hold: slice_rei_credit[2]$_SDFF_PP0_/QN to u_replay.g_lane[2].credits[0]$_SDFF_PP0_/SI
- snap_top func FF setup: fab_rx2_ready to u_lane2/fab_rx_ready
- snap_top func FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_/QN to u_regs.read_select[17]$_DFFE_PP_/SI
- snap_top shift SS setup: u_ring.req_write_data[9]$_DFFE_PP_/QN to u_regs.held_data[9]$_DFFE_PP_/D
- snap_top shift SS hold: slice_cycle[8]$_SDFF_PP0_/QN to slice_latency[10]$_SDFF_PP0_/SI
- snap_top shift TT setup: u_ring.req_write_data[9]$_DFFE_PP_/QN to u_regs.held_data[9]$_DFFE_PP_/D
- snap_top shift TT hold: slice_rei_credit[2]$_SDFF_PP0_/QN to u_replay.g_lane[2].credits[0]$_SDFF_PP0_/SI
- snap_top shift FF setup: u_regs.ack_read_data[26]$_DFFE_PP_/QN to u_ring.frame_data[26]$_DFFE_PP_/D
- snap_top shift FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_/QN to u_regs.read_select[17]$_DFFE_PP_/SI
- flat func SS setup: fab_rx2_ready to u_lane2/u_rx_out.u_skid_gate.u_icg
- flat func SS hold: slice_cycle[8]$_SDFF_PP0_ to slice_latency[10]$_SDFF_PP0_
- flat func FF setup: fab_rx2_ready to u_lane2/u_rx_out.u_skid_gate.u_icg
- flat func FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_ to u_regs.read_select[17]$_DFFE_PP_
- flat shift SS setup: u_lane0/u_rx_fifo.g_entry[1].stored[70]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift SS hold: slice_cycle[8]$_SDFF_PP0_ to slice_latency[10]$_SDFF_PP0_
- flat shift FF setup: u_lane0/u_rx_fifo.g_entry[1].stored[70]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift FF hold: u_regs.lane_count[163]$_SDFFE_PP0P_ to u_regs.read_select[17]$_DFFE_PP_
