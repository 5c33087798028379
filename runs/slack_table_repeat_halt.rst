.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane PASS, snap_top PASS) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS           97.3      23.5
snap_lane  func   TT          171.6      15.0
snap_lane  func   FF          210.4       9.1
snap_lane  shift  SS          344.6      23.5
snap_lane  shift  TT          544.0      15.0
snap_lane  shift  FF          651.3       9.1
snap_top   func   SS           80.1      24.4
snap_top   func   TT          183.1      12.3
snap_top   func   FF          241.4       5.6
snap_top   shift  SS          802.5      24.4
snap_top   shift  TT          864.3      12.3
snap_top   shift  FF          896.7       5.6
flat       func   SS          116.0      24.3
flat       func   FF          254.6       5.6
flat       shift  SS          344.2      24.3
flat       shift  FF          651.2       5.6
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func SS hold: fab_tx_data[47] to u_tx_pipe.g_entry[1].stored[47]$_DFF_P_/D
- snap_lane func TT setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func TT hold: u_rx_fifo.g_entry[1].stored[25]$_DFF_P_/QN to u_rx_fifo.g_entry[1].stored[30]$_DFF_P_/SI
- snap_lane func FF setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func FF hold: u_deskew.g_entry[16].stored[79]$_DFF_P_/QN to u_deskew.g_entry[16].stored[74]$_DFF_P_/SI
- snap_lane shift SS setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: fab_tx_data[47] to u_tx_pipe.g_entry[1].stored[47]$_DFF_P_/D
- snap_lane shift TT setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: u_rx_fifo.g_entry[1].stored[25]$_DFF_P_/QN to u_rx_fifo.g_entry[1].stored[30]$_DFF_P_/SI
- snap_lane shift FF setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: u_deskew.g_entry[16].stored[79]$_DFF_P_/QN to u_deskew.g_entry[16].stored[74]$_DFF_P_/SI
- snap_top func SS setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func SS hold: u_regs.lane_count[220]$_SDFFE_PP0P_/QN to u_regs.held_write$_SDFFE_PP0P_/SI
- snap_top func TT setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func TT hold: u_regs.lane_count[53]$_SDFFE_PP0P_/QN to u_regs.lane_count[248]$_SDFFE_PP0P_/SI
- snap_top func FF setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func FF hold: u_regs.lane_count[53]$_SDFFE_PP0P_/QN to u_regs.lane_count[248]$_SDFFE_PP0P_/SI
- snap_top shift SS setup: u_regs.ack_read_data[17]$_DFFE_PP_/QN to u_ring.frame_data[17]$_DFFE_PP_/D
- snap_top shift SS hold: u_regs.lane_count[220]$_SDFFE_PP0P_/QN to u_regs.held_write$_SDFFE_PP0P_/SI
- snap_top shift TT setup: u_regs.ack_read_data[19]$_DFFE_PP_/QN to u_ring.frame_data[19]$_DFFE_PP_/D
- snap_top shift TT hold: u_regs.lane_count[53]$_SDFFE_PP0P_/QN to u_regs.lane_count[248]$_SDFFE_PP0P_/SI
- snap_top shift FF setup: u_regs.ack_read_data[19]$_DFFE_PP_/QN to u_ring.frame_data[19]$_DFFE_PP_/D
- snap_top shift FF hold: u_regs.lane_count[53]$_SDFFE_PP0P_/QN to u_regs.lane_count[248]$_SDFFE_PP0P_/SI
- flat func SS setup: fab_rx1_ready to u_lane1/u_rx_out.u_skid_gate.u_icg
- flat func SS hold: u_regs.lane_count[220]$_SDFFE_PP0P_ to u_regs.held_write$_SDFFE_PP0P_
- flat func FF setup: fab_rx1_ready to u_lane1/u_rx_out.u_skid_gate.u_icg
- flat func FF hold: u_regs.lane_count[53]$_SDFFE_PP0P_ to u_regs.lane_count[248]$_SDFFE_PP0P_
- flat shift SS setup: u_lane0/u_rx_fifo.g_entry[4].stored[67]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift SS hold: u_regs.lane_count[220]$_SDFFE_PP0P_ to u_regs.held_write$_SDFFE_PP0P_
- flat shift FF setup: u_lane0/u_rx_fifo.g_entry[4].stored[67]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift FF hold: u_regs.lane_count[53]$_SDFFE_PP0P_ to u_regs.lane_count[248]$_SDFFE_PP0P_
