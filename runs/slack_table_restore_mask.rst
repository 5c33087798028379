.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane PASS, snap_top PASS) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS          110.3      23.4
snap_lane  func   TT          176.4      12.8
snap_lane  func   FF          210.0       8.3
snap_lane  shift  SS          341.2      23.4
snap_lane  shift  TT          542.1      12.8
snap_lane  shift  FF          650.0       8.3
snap_top   func   SS           71.5      20.9
snap_top   func   TT          177.7      11.5
snap_top   func   FF          237.7       5.6
snap_top   shift  SS          806.0      20.9
snap_top   shift  TT          866.3      11.5
snap_top   shift  FF          897.8       5.6
flat       func   SS          117.7      20.9
flat       func   FF          248.8       5.6
flat       shift  SS          340.7      20.9
flat       shift  FF          649.8       5.6
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func SS hold: u_rx_fifo.u_read_pointer_sync.meta[3]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane func TT setup: fab_rx_ready to u_rx_out.fab_rx_valid$_DFF_P_/D
- snap_lane func TT hold: u_rx_fifo.u_read_pointer_sync.meta[3]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane func FF setup: fab_rx_ready to u_rx_out.fab_rx_valid$_DFF_P_/D
- snap_lane func FF hold: u_deskew.g_entry[2].stored[40]$_DFF_P_/QN to u_deskew.g_entry[2].stored[61]$_DFF_P_/SI
- snap_lane shift SS setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: u_rx_fifo.u_read_pointer_sync.meta[3]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane shift TT setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: u_rx_fifo.u_read_pointer_sync.meta[3]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane shift FF setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: u_deskew.g_entry[2].stored[40]$_DFF_P_/QN to u_deskew.g_entry[2].stored[61]$_DFF_P_/SI
- snap_top func SS setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func SS hold: u_ring.frame_data[41]$_DFFE_PP_/QN to u_ring.frame_data[33]$_DFFE_PP_/SI
- snap_top func TT setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func TT hold: u_ring.frame_data[41]$_DFFE_PP_/QN to u_ring.frame_data[33]$_DFFE_PP_/SI
- snap_top func FF setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func FF hold: u_regs.lane_count[12]$_SDFFE_PP0P_/QN to u_regs.lane_count[13]$_SDFFE_PP0P_/SI
- snap_top shift SS setup: u_regs.ack_read_data[58]$_DFFE_PP_/QN to u_ring.frame_data[58]$_DFFE_PP_/D
- snap_top shift SS hold: u_ring.frame_data[41]$_DFFE_PP_/QN to u_ring.frame_data[33]$_DFFE_PP_/SI
- snap_top shift TT setup: u_regs.ack_read_data[9]$_DFFE_PP_/QN to u_ring.frame_data[9]$_DFFE_PP_/D
- snap_top shift TT hold: u_ring.frame_data[41]$_DFFE_PP_/QN to u_ring.frame_data[33]$_DFFE_PP_/SI
- snap_top shift FF setup: u_regs.ack_read_data[9]$_DFFE_PP_/QN to u_ring.frame_data[9]$_DFFE_PP_/D
- snap_top shift FF hold: u_regs.lane_count[12]$_SDFFE_PP0P_/QN to u_regs.lane_count[13]$_SDFFE_PP0P_/SI
- flat func SS setup: fab_rx0_ready to u_lane0/u_rx_out.u_skid_gate.u_icg
- flat func SS hold: u_ring.frame_data[41]$_DFFE_PP_ to u_ring.frame_data[33]$_DFFE_PP_
- flat func FF setup: fab_rx1_ready to u_lane1/u_rx_out.fab_rx_valid$_DFF_P_
- flat func FF hold: u_regs.lane_count[12]$_SDFFE_PP0P_ to u_regs.lane_count[13]$_SDFFE_PP0P_
- flat shift SS setup: u_lane0/u_rx_fifo.g_entry[4].stored[67]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift SS hold: u_ring.frame_data[41]$_DFFE_PP_ to u_ring.frame_data[33]$_DFFE_PP_
- flat shift FF setup: u_lane0/u_rx_fifo.g_entry[4].stored[67]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift FF hold: u_regs.lane_count[12]$_SDFFE_PP0P_ to u_regs.lane_count[13]$_SDFFE_PP0P_
