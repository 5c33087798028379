.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane PASS, snap_top PASS) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS          138.3      20.4
snap_lane  func   TT          167.9      11.6
snap_lane  func   FF          183.9       6.9
snap_lane  shift  SS          272.0      20.4
snap_lane  shift  TT          439.6      11.6
snap_lane  shift  FF          530.6       6.9
snap_top   func   SS          135.6      22.9
snap_top   func   TT          222.2      11.7
snap_top   func   FF          271.0       4.6
snap_top   shift  SS          636.3      22.9
snap_top   shift  TT          697.8      11.7
snap_top   shift  FF          731.9       4.6
flat       func   SS          144.6      20.5
flat       func   FF          282.6       7.1
flat       shift  SS          271.8      20.5
flat       shift  FF          530.4       7.1
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: u_rx_fifo.g_entry[7].stored[56]$_DFF_P_/QN to scan_out[3]
- snap_lane func SS hold: u_rx_out.fab_rx_data[42]$_DFF_P_/QN to u_rx_out.fab_rx_data[40]$_DFF_P_/SI
- snap_lane func TT setup: u_rx_fifo.g_entry[7].stored[56]$_DFF_P_/QN to scan_out[3]
- snap_lane func TT hold: u_rx_out.fab_rx_data[42]$_DFF_P_/QN to u_rx_out.fab_rx_data[40]$_DFF_P_/SI
- snap_lane func FF setup: u_rx_fifo.g_entry[7].stored[56]$_DFF_P_/QN to scan_out[3]
- snap_lane func FF hold: fab_tx_data[19] to u_tx_pipe.g_entry[1].stored[19]$_DFF_P_/D
- snap_lane shift SS setup: u_rx_fifo.g_entry[4].stored[65]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: u_rx_out.fab_rx_data[42]$_DFF_P_/QN to u_rx_out.fab_rx_data[40]$_DFF_P_/SI
- snap_lane shift TT setup: u_rx_fifo.g_entry[2].stored[65]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: u_rx_out.fab_rx_data[42]$_DFF_P_/QN to u_rx_out.fab_rx_data[40]$_DFF_P_/SI
- snap_lane shift FF setup: u_rx_fifo.g_entry[2].stored[65]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: fab_tx_data[19] to u_tx_pipe.g_entry[1].stored[19]$_DFF_P_/D
- snap_top func SS setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func SS hold: u_regs.ack_read_data[37]$_DFFE_PP_/QN to u_regs.ack_read_data[34]$_DFFE_PP_/SI
- snap_top func TT setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func TT hold: fab_rx3_ready to u_lane3/fab_rx_ready
- snap_top func FF setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func FF hold: fab_rx3_ready to u_lane3/fab_rx_ready
- snap_top shift SS setup: u_ring.req_write$_DFFE_PP_/QN to u_regs.held_write$_SDFFE_PP0P_/D
- snap_top shift SS hold: u_regs.ack_read_data[37]$_DFFE_PP_/QN to u_regs.ack_read_data[34]$_DFFE_PP_/SI
- snap_top shift TT setup: u_ring.req_write$_DFFE_PP_/QN to u_regs.held_write$_SDFFE_PP0P_/D
- snap_top shift TT hold: fab_rx3_ready to u_lane3/fab_rx_ready
- snap_top shift FF setup: u_ring.req_write$_DFFE_PP_/QN to u_regs.held_write$_SDFFE_PP0P_/D
- snap_top shift FF hold: fab_rx3_ready to u_lane3/fab_rx_ready
- flat func SS setup: u_lane3/u_ctrl.rst$_DFF_P_ to scan_out[12]
- flat func SS hold: u_lane2/u_rx_out.fab_rx_data[42]$_DFF_P_ to u_lane2/u_rx_out.fab_rx_data[40]$_DFF_P_
- flat func FF setup: u_lane3/u_rx_out.g_rei_entry[6].stored[45]$_DFF_P_ to scan_out[14]
- flat func FF hold: u_lane1/u_rx_out.fab_rx_data[42]$_DFF_P_ to u_lane1/u_rx_out.fab_rx_data[40]$_DFF_P_
- flat shift SS setup: u_lane0/u_rx_fifo.g_entry[4].stored[65]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift SS hold: u_lane2/u_rx_out.fab_rx_data[42]$_DFF_P_ to u_lane2/u_rx_out.fab_rx_data[40]$_DFF_P_
- flat shift FF setup: u_lane0/u_rx_fifo.g_entry[2].stored[65]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift FF hold: u_lane1/u_rx_out.fab_rx_data[42]$_DFF_P_ to u_lane1/u_rx_out.fab_rx_data[40]$_DFF_P_
