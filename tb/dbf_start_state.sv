`timescale 1ns/1ps

// Bound into the top by the project's own runs; the sign-off bench reaches no signal inside
// dut, so this file is not in its list.
module dbf_start_state;

  localparam int OP_START = 22;

  // A two-state simulator starts every register at zero, which hides a reset that leaves a
  // setting as it was. A run with a start command starts the top with the command's settings,
  // a committed set that looks valid, and both reset pipelines out of reset. A four-state
  // simulator starts them unknown, and they are left so.
  initial begin
    logic [63:0] operands;
    wait (dbf_tb.loaded);
    for (int i = 0; i < int'(dbf_tb.script_count); i++) begin
      if (dbf_tb.command_op(i) != OP_START || $isunknown(u_apply_control.chain_head)) continue;
      operands = dbf_tb.command_word(i, 1);

      // settings on both sides
      force u_global_regs.chain_head = operands[0];
      force u_global_regs.tick_phase = operands[12:8];
      force u_global_regs.pulse_frames = operands[47:32];
      force u_global_regs.committed_chain_head = operands[0];
      force u_global_regs.committed_tick_phase = operands[12:8];
      force u_global_regs.committed_pulse_frames = operands[47:32];
      force u_global_regs.commit_valid = 1'b1;
      force u_apply_control.u_commit_valid_sync.meta = 1'b1;
      force u_apply_control.u_commit_valid_sync.sync_out = 1'b1;
      force u_apply_control.pending_chain_head = operands[0];
      force u_apply_control.pending_tick_phase = operands[12:8];
      force u_apply_control.pending_pulse_frames = operands[47:32];
      force u_apply_control.chain_head = operands[0];
      force u_apply_control.tick_phase = operands[12:8];
      force u_apply_control.pulse_frames = operands[47:32];

      // reset pipelines
      force u_sample_reset_sync.meta = 1'b1;
      force u_sample_reset_sync.rst_n = 1'b1;
      force u_sample_reset_pipe.stage[0] = 1'b1;
      force u_sample_reset_pipe.stage[1] = 1'b1;
      force u_fabric_reset_sync.meta = 1'b1;
      force u_fabric_reset_sync.rst_n = 1'b1;
      force u_fabric_reset_pipe.stage[0] = 1'b1;
      force u_fabric_reset_pipe.stage[1] = 1'b1;
      force u_fabric_reset_pipe.stage[2] = 1'b1;
      force u_fabric_reset_pipe.stage[3] = 1'b1;

      // A released register keeps the forced value until its own process writes it, which is
      // the next clock edge. Release comes well before the first one.
      #0.1;
      release u_global_regs.chain_head;
      release u_global_regs.tick_phase;
      release u_global_regs.pulse_frames;
      release u_global_regs.committed_chain_head;
      release u_global_regs.committed_tick_phase;
      release u_global_regs.committed_pulse_frames;
      release u_global_regs.commit_valid;
      release u_apply_control.u_commit_valid_sync.meta;
      release u_apply_control.u_commit_valid_sync.sync_out;
      release u_apply_control.pending_chain_head;
      release u_apply_control.pending_tick_phase;
      release u_apply_control.pending_pulse_frames;
      release u_apply_control.chain_head;
      release u_apply_control.tick_phase;
      release u_apply_control.pulse_frames;
      release u_sample_reset_sync.meta;
      release u_sample_reset_sync.rst_n;
      release u_sample_reset_pipe.stage[0];
      release u_sample_reset_pipe.stage[1];
      release u_fabric_reset_sync.meta;
      release u_fabric_reset_sync.rst_n;
      release u_fabric_reset_pipe.stage[0];
      release u_fabric_reset_pipe.stage[1];
      release u_fabric_reset_pipe.stage[2];
      release u_fabric_reset_pipe.stage[3];
      $display("- start state: CONTROL 0x%0h PULSE_FRAMES %0d, commit valid, resets released",
               operands[31:0], operands[47:32]);
    end
  end

endmodule

bind dbf_top dbf_start_state u_start_state ();
