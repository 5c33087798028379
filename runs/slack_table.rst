.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane PASS, snap_top PASS) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS           88.0      25.7
snap_lane  func   TT          162.2      15.0
snap_lane  func   FF          203.6       8.9
snap_lane  shift  SS          363.7      25.7
snap_lane  shift  TT          555.9      15.0
snap_lane  shift  FF          658.5       8.9
snap_top   func   SS           59.7      19.3
snap_top   func   TT          172.5      12.0
snap_top   func   FF          236.7       4.7
snap_top   shift  SS          800.5      19.3
snap_top   shift  TT          862.1      12.0
snap_top   shift  FF          894.9       4.7
flat       func   SS           94.1      19.2
flat       func   FF          244.0       4.6
flat       shift  SS          363.2      19.2
flat       shift  FF          658.3       4.6
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func SS hold: u_rx_fifo.u_read_pointer_sync.meta[2]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/SI
- snap_lane func TT setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func TT hold: u_rx_fifo.u_read_pointer_sync.meta[3]$_DFF_P_/QN to u_rx_fifo.g_entry[2].stored[67]$_DFF_P_/SI
- snap_lane func FF setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func FF hold: phy_rx_data[78] to u_rx_port.port_data[78]$_DFF_P_/D
- snap_lane shift SS setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: u_rx_fifo.u_read_pointer_sync.meta[2]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/SI
- snap_lane shift TT setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: u_rx_fifo.u_read_pointer_sync.meta[3]$_DFF_P_/QN to u_rx_fifo.g_entry[2].stored[67]$_DFF_P_/SI
- snap_lane shift FF setup: u_rx_fifo.g_entry[4].stored[67]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: phy_rx_data[78] to u_rx_port.port_data[78]$_DFF_P_/D
- snap_top func SS setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func SS hold: slice_rei_data[94]$_DFF_P_/QN to slice_rei_data[116]$_DFF_P_/SI
- snap_top func TT setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func TT hold: u_regs.lane_count[4]$_SDFFE_PP0P_/QN to u_regs.lane_count[2]$_SDFFE_PP0P_/SI
- snap_top func FF setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func FF hold: u_regs.lane_count[4]$_SDFFE_PP0P_/QN to u_regs.lane_count[2]$_SDFFE_PP0P_/SI
- snap_top shift SS setup: u_regs.ack_read_data[62]$_DFFE_PP_/QN to u_ring.frame_data[62]$_DFFE_PP_/D
- snap_top shift SS hold: slice_rei_data[94]$_DFF_P_/QN to slice_rei_data[116]$_DFF_P_/SI
- snap_top shift TT setup: u_regs.ack_read_data[7]$_DFFE_PP_/QN to u_ring.frame_data[7]$_DFFE_PP_/D
- snap_top shift TT hold: u_regs.lane_count[4]$_SDFFE_PP0P_/QN to u_regs.lane_count[2]$_SDFFE_PP0P_/SI
- snap_top shift FF setup: u_regs.ack_read_data[7]$_DFFE_PP_/QN to u_ring.frame_data[7]$_DFFE_PP_/D
- snap_top shift FF hold: u_regs.lane_count[4]$_SDFFE_PP0P_/QN to u_regs.lane_count[2]$_SDFFE_PP0P_/SI
- flat func SS setup: fab_rx1_ready to u_lane1/u_rx_out.u_skid_gate.u_icg
- flat func SS hold: slice_rei_data[94]$_DFF_P_ to slice_rei_data[116]$_DFF_P_
- flat func FF setup: fab_rx2_ready to u_lane2/u_rx_out.u_skid_gate.u_icg
- flat func FF hold: u_regs.lane_count[4]$_SDFFE_PP0P_ to u_regs.lane_count[2]$_SDFFE_PP0P_
- flat shift SS setup: u_lane0/u_rx_fifo.g_entry[4].stored[67]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift SS hold: slice_rei_data[94]$_DFF_P_ to slice_rei_data[116]$_DFF_P_
- flat shift FF setup: u_lane0/u_rx_fifo.g_entry[4].stored[67]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift FF hold: u_regs.lane_count[4]$_SDFFE_PP0P_ to u_regs.lane_count[2]$_SDFFE_PP0P_
