// Sign-off's benches keep to the ports, so this binding is compiled only into the RTL runs of
// the frame order check. A netlist has no defect_queue, and the bind then matches nothing.
bind defect_queue frame_order_check u_frame_order (
  .clk              (clk),
  .rst_n            (rst_n),
  .row_start        (u_ctrl.row_start),
  .row_sof          (u_ctrl.strip_sof),
  .row_eof          (u_ctrl.strip_eof),
  .row_trunc        (u_ctrl.strip_trunc),
  .frame_pass_count (u_ctrl.pass_count),
  .next_pass_count  (u_ctrl.cfg_pass_count),
  .advance          (advance),
  .stall            (u_ctrl.full && !queue_room),
  .output_held      (rec_valid && !rec_ready),
  .end_written      (advance && candidate_valid[0] && candidate_data[0][11:9] == 3'd7),
  .end_pass_count   (candidate_data[0][23:20])
);
