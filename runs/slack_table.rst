.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane PASS, snap_top PASS) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS           96.1      28.8
snap_lane  func   TT          165.2      16.5
snap_lane  func   FF          202.9       9.6
snap_lane  shift  SS          382.8      28.8
snap_lane  shift  TT          567.7      16.5
snap_lane  shift  FF          669.7       9.6
snap_top   func   SS           49.7      21.7
snap_top   func   TT          159.1      11.3
snap_top   func   FF          221.4       5.2
snap_top   shift  SS          696.3      21.7
snap_top   shift  TT          785.3      11.3
snap_top   shift  FF          836.5       5.2
flat       func   SS          115.9      21.7
flat       func   FF          248.8       5.2
flat       shift  SS          382.1      21.7
flat       shift  FF          669.5       5.2
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func SS hold: phy_rx_valid to u_rx_port.port_valid$_SDFF_PP0_/D
- snap_lane func TT setup: fab_tx_valid to u_tx_pipe.g_entry[0].u_entry_gate.u_icg/ENA
- snap_lane func TT hold: phy_rx_valid to u_rx_port.port_valid$_SDFF_PP0_/D
- snap_lane func FF setup: fab_tx_valid to u_tx_pipe.g_entry[0].u_entry_gate.u_icg/ENA
- snap_lane func FF hold: phy_rx_valid to u_rx_port.port_valid$_SDFF_PP0_/D
- snap_lane shift SS setup: u_rx_fifo.g_entry[6].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: phy_rx_valid to u_rx_port.port_valid$_SDFF_PP0_/D
- snap_lane shift TT setup: u_rx_fifo.g_entry[6].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: phy_rx_valid to u_rx_port.port_valid$_SDFF_PP0_/D
- snap_lane shift FF setup: u_rx_fifo.g_entry[6].stored[70]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: phy_rx_valid to u_rx_port.port_valid$_SDFF_PP0_/D
- snap_top func SS setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func SS hold: u_ring.frame_data[10]$_DFFE_PP_/QN to u_ring.frame_data[28]$_DFFE_PP_/SI
- snap_top func TT setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func TT hold: u_ring.frame_data[6]$_DFFE_PP_/QN to u_ring.req_write_data[9]$_DFFE_PP_/SI
- snap_top func FF setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func FF hold: u_ring.frame_data[37]$_DFFE_PP_/QN to u_ring.frame_data[26]$_DFFE_PP_/SI
- snap_top shift SS setup: rst_core_n to core_rst_q$_DFF_P_/D
- snap_top shift SS hold: u_ring.frame_data[10]$_DFFE_PP_/QN to u_ring.frame_data[28]$_DFFE_PP_/SI
- snap_top shift TT setup: rst_core_n to core_rst_q$_DFF_P_/D
- snap_top shift TT hold: u_ring.frame_data[6]$_DFFE_PP_/QN to u_ring.req_write_data[9]$_DFFE_PP_/SI
- snap_top shift FF setup: rst_core_n to core_rst_q$_DFF_P_/D
- snap_top shift FF hold: u_ring.frame_data[37]$_DFFE_PP_/QN to u_ring.frame_data[26]$_DFFE_PP_/SI
- flat func SS setup: rx_rst1_n to u_lane1/u_rx_port.u_reset_sync.stage$_DFF_PN0_
- flat func SS hold: u_regs.lane_count[100]$_SDFFE_PP0P_ to u_seq.drain_count[3]$_SDFFE_PP0P_
- flat func FF setup: rx_rst1_n to u_lane1/u_rx_port.u_reset_sync.stage$_DFF_PN0_
- flat func FF hold: u_regs.lane_count[206]$_SDFFE_PP0P_ to u_seq.drain_count[1]$_SDFFE_PP0P_
- flat shift SS setup: rx_rst1_n to u_lane1/u_rx_port.u_reset_sync.stage$_DFF_PN0_
- flat shift SS hold: u_regs.lane_count[100]$_SDFFE_PP0P_ to u_seq.drain_count[3]$_SDFFE_PP0P_
- flat shift FF setup: rx_rst1_n to u_lane1/u_rx_port.u_reset_sync.stage$_DFF_PN0_
- flat shift FF hold: u_regs.lane_count[206]$_SDFFE_PP0P_ to u_seq.drain_count[1]$_SDFFE_PP0P_
