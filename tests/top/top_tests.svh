// Top-level tests, each in its own file, chosen with +test=<name>.
`include "top_smoke.svh"
`include "top_bringup_perm.svh"
`include "top_dma_4k.svh"
`include "top_square_wave.svh"
`include "top_lane_hold12.svh"
`include "top_relock_budget.svh"
`include "top_reset_domains.svh"
`include "top_rate.svh"
`include "top_both_read.svh"
`include "top_sdram_hold.svh"
`include "top_trace.svh"
`include "top_lane_toggle.svh"
`include "top_reset_sdram.svh"
`include "top_reset_host.svh"
`include "top_idle_bit_error.svh"
`include "top_reset_tx_left.svh"
`include "top_lane_counter_stale.svh"
`include "top_host_protocol.svh"
`include "top_reply_ecc.svh"
`include "top_timeout.svh"
`include "top_lane_loss.svh"
`include "top_control_frames.svh"
`include "top_first_cycle.svh"
`include "top_reset_core_short.svh"
`include "top_lane_loss_short.svh"
`include "top_pattern_common.svh"
`include "top_pattern.svh"
`include "top_pattern_short.svh"
`include "top_pattern_errors.svh"
`include "top_pattern_lane_loss.svh"
`include "top_pattern_traffic.svh"
`include "top_pattern_race.svh"
`include "top_pattern_misrouted.svh"
`include "top_pattern_reset.svh"
`include "top_pattern_link_hold.svh"
`include "top_pattern_cut_frame.svh"
`include "top_pattern_pins.svh"
`include "top_eye_common.svh"
`include "top_eye_scan.svh"
`include "top_eye_scan_short.svh"
`include "top_eye_scan_flip.svh"
`include "top_eye_scan_void.svh"
`include "top_delay_refused.svh"
`include "top_delay_linkup.svh"
`include "top_calibrated_powerup.svh"
`include "top_mem_engine_common.svh"
`include "top_mem_engine.svh"
`include "loop_common.svh"
`include "loop_bringup.svh"
`include "loop_dma_4k.svh"
`include "loop_control.svh"
`include "loop_cable_pull.svh"
`include "loop_pattern.svh"
`include "loop_eye_scan_short.svh"
`include "loop_rate.svh"
`include "top_peer_late_start.svh"
`include "top_sdram_held_reset.svh"
`include "top_reset_host_window.svh"
`include "loop_link_ctrl.svh"
`include "top_pattern_blip_read.svh"

task automatic run_test(input string name);
  if (name == "top_smoke") top_smoke();
  else if (name == "top_bringup_perm") top_bringup_perm();
  else if (name == "top_dma_4k") top_dma_4k();
  else if (name == "top_square_wave") top_square_wave();
  else if (name == "top_lane_hold12") top_lane_hold12();
  else if (name == "top_relock_budget") top_relock_budget();
  else if (name == "top_reset_tx_left") top_reset_tx_left();
  else if (name == "top_reset_tx_right") top_reset_domain(1);
  else if (name == "top_reset_rx_left") top_reset_domain(2);
  else if (name == "top_reset_rx_right") top_reset_domain(3);
  else if (name == "top_reset_core") top_reset_domain(4);
  else if (name == "top_reset_sdram") top_reset_sdram();
  else if (name == "top_reset_host") top_reset_host();
  else if (name == "top_lane_toggle") top_lane_toggle();
  else if (name == "top_idle_bit_error") top_idle_bit_error();
  else if (name == "top_lane_counter_stale") top_lane_counter_stale();
  else if (name == "top_timeout") top_timeout();
  else if (name == "top_lane_loss") top_lane_loss();
  else if (name == "top_lane_loss_short") top_lane_loss_short();
  else if (name == "top_reset_core_short") top_reset_core_short();
  else if (name == "top_control_frames") top_control_frames();
  else if (name == "top_first_cycle") top_first_cycle();
  else if (name == "top_rate_write") top_rate_write();
  else if (name == "top_rate_read") top_rate_read();
  else if (name == "top_both_read") top_both_read();
  else if (name == "top_rate_mixed") top_rate_mixed();
  else if (name == "top_rate_1k") top_rate_1k();
  else if (name == "top_sdram_hold") top_sdram_hold();
  else if (name == "top_trace") top_trace();
  else if (name == "top_host_protocol") top_host_protocol();
  else if (name == "top_reply_ecc") top_reply_ecc();
  // every test named on a line of its own, because the coverage run takes its list from this file
  else if (name == "top_pattern") run_pattern_test(name);
  else if (name == "top_pattern_short") run_pattern_test(name);
  else if (name == "top_pattern_errors") run_pattern_test(name);
  else if (name == "top_pattern_lane_loss") run_pattern_test(name);
  else if (name == "top_pattern_traffic") run_pattern_test(name);
  else if (name == "top_pattern_race") run_pattern_test(name);
  else if (name == "top_pattern_misrouted") run_pattern_test(name);
  else if (name == "top_pattern_reset") run_pattern_test(name);
  else if (name == "top_pattern_link_hold") run_pattern_test(name);
  else if (name == "top_pattern_cut_frame") run_pattern_test(name);
  else if (name == "top_pattern_pins") run_pattern_test(name);
  else if (name == "top_eye_scan") run_eye_test(name);
  else if (name == "top_eye_scan_short") run_eye_test(name);
  else if (name == "top_eye_scan_flip") run_eye_test(name);
  else if (name == "top_eye_scan_void") run_eye_test(name);
  else if (name == "top_delay_refused") run_eye_test(name);
  else if (name == "top_delay_linkup") top_delay_linkup();
  else if (name == "top_calibrated_powerup") run_eye_test(name);
  else if (name == "top_calibrated_powerup_missing") run_eye_test(name);
  else if (name == "top_mem_engine") run_engine_test(name);
  else if (name == "top_mem_engine_short") run_engine_test(name);
  else if (name == "host_socket") host_socket();
  else if (name == "loop_bringup") run_loop_test(name);
  else if (name == "loop_dma_4k") run_loop_test(name);
  else if (name == "loop_control") run_loop_test(name);
  else if (name == "loop_cable_pull") run_loop_test(name);
  else if (name == "loop_pattern") run_loop_test(name);
  else if (name == "loop_eye_scan_short") run_loop_test(name);
  else if (name == "loop_rate_write") run_loop_test(name);
  else if (name == "loop_rate_read") run_loop_test(name);
  else if (name == "top_peer_late_start") run_late_start_test();
  else if (name == "top_sdram_held_reset") run_held_reset_test();
  else if (name == "top_reset_host_window") run_reset_host_window();
  else if (name == "loop_link_ctrl") run_loop_link_ctrl();
  else if (name == "top_pattern_blip_read") run_pattern_blip_read();
  else
    fail($sformatf("unknown test %s", name));
endtask
