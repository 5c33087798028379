.. written by flow/scripts/slack_table.py from sign-off's reports (snap_lane PASS, snap_top PASS) and the own flat timing reports

=========  =====  ======  =========  ========
Level      Mode   Corner  Setup/ps   Hold/ps
=========  =====  ======  =========  ========
snap_lane  func   SS           62.8      23.1
snap_lane  func   TT          145.0      12.4
snap_lane  func   FF          185.3       8.6
snap_lane  shift  SS          372.3      23.1
snap_lane  shift  TT          562.6      12.4
snap_lane  shift  FF          666.7       8.6
snap_top   func   SS           39.7      22.5
snap_top   func   TT          155.3      13.0
snap_top   func   FF          222.3       7.9
snap_top   shift  SS          715.3      22.5
snap_top   shift  TT          800.8      13.0
snap_top   shift  FF          847.7       7.9
flat       func   SS           82.5      22.5
flat       func   FF          231.6       7.9
flat       shift  SS          364.5      22.5
flat       shift  FF          662.5       7.9
=========  =====  ======  =========  ========

Worst paths:

- snap_lane func SS setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func SS hold: u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane func TT setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func TT hold: u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane func FF setup: fab_rx_ready to u_rx_out.u_skid_gate.u_icg/ENA
- snap_lane func FF hold: u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane shift SS setup: u_rx_fifo.g_entry[0].stored[71]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift SS hold: u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane shift TT setup: u_rx_fifo.g_entry[0].stored[71]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift TT hold: u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_lane shift FF setup: u_rx_fifo.g_entry[0].stored[71]$_DFF_P_/QN to u_deskew.age_reached$_DFF_P_/D
- snap_lane shift FF hold: u_rx_fifo.u_read_pointer_sync.meta[1]$_DFF_P_/QN to u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SI
- snap_top func SS setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func SS hold: u_cycle.count[19]$_SDFFE_PP0P_/QN to u_seq.halt_stamp[13]$_SDFFE_PP0P_/SI
- snap_top func TT setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func TT hold: u_cycle.count[19]$_SDFFE_PP0P_/QN to u_seq.halt_stamp[13]$_SDFFE_PP0P_/SI
- snap_top func FF setup: u_lane3/scan_out[3] to scan_out[15]
- snap_top func FF hold: u_cycle.count[19]$_SDFFE_PP0P_/QN to u_seq.halt_stamp[13]$_SDFFE_PP0P_/SI
- snap_top shift SS setup: u_regs.ack_read_data[52]$_DFFE_PP_/QN to u_ring.frame_data[52]$_DFFE_PP_/D
- snap_top shift SS hold: u_cycle.count[19]$_SDFFE_PP0P_/QN to u_seq.halt_stamp[13]$_SDFFE_PP0P_/SI
- snap_top shift TT setup: u_regs.ack_read_data[52]$_DFFE_PP_/QN to u_ring.frame_data[52]$_DFFE_PP_/D
- snap_top shift TT hold: u_cycle.count[19]$_SDFFE_PP0P_/QN to u_seq.halt_stamp[13]$_SDFFE_PP0P_/SI
- snap_top shift FF setup: u_regs.ack_read_data[52]$_DFFE_PP_/QN to u_ring.frame_data[52]$_DFFE_PP_/D
- snap_top shift FF hold: u_cycle.count[19]$_SDFFE_PP0P_/QN to u_seq.halt_stamp[13]$_SDFFE_PP0P_/SI
- flat func SS setup: fab_rx2_ready to u_lane2/u_rx_out.u_skid_gate.u_icg
- flat func SS hold: u_cycle.count[19]$_SDFFE_PP0P_ to u_seq.halt_stamp[13]$_SDFFE_PP0P_
- flat func FF setup: fab_rx2_ready to u_lane2/u_rx_out.u_skid_gate.u_icg
- flat func FF hold: u_cycle.count[19]$_SDFFE_PP0P_ to u_seq.halt_stamp[13]$_SDFFE_PP0P_
- flat shift SS setup: u_lane0/u_rx_fifo.g_entry[0].stored[71]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift SS hold: u_cycle.count[19]$_SDFFE_PP0P_ to u_seq.halt_stamp[13]$_SDFFE_PP0P_
- flat shift FF setup: u_lane0/u_rx_fifo.g_entry[0].stored[71]$_DFF_P_ to u_lane0/u_deskew.age_reached$_DFF_P_
- flat shift FF hold: u_cycle.count[19]$_SDFFE_PP0P_ to u_seq.halt_stamp[13]$_SDFFE_PP0P_
