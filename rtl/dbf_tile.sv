module dbf_tile (
  input  logic        sample_clk,
  input  logic        fabric_clk,
  input  logic        sample_rst_n,
  input  logic        fabric_rst_n,
  input  logic [47:0] sample_data,
  input  logic        sample_valid,
  input  logic [47:0] ring_in_sum,
  input  logic [2:0]  ring_in_beam,
  input  logic        ring_in_valid,
  input  logic        ring_in_frame,
  output logic [47:0] ring_out_sum,
  output logic [2:0]  ring_out_beam,
  output logic        ring_out_valid,
  output logic        ring_out_frame,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        sync_tick,
  input  logic        sync_apply,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  logic [47:0]  capture_data;
  logic         capture_valid;
  logic         capture_tick;
  logic         capture_apply;
  logic         sample_reset_state;

  logic         commit_enable;
  logic [31:0]  commit_step;
  logic [31:0]  commit_phase;
  logic [7:0]   commit_delay;
  logic         enable;
  logic [7:0]   delay;
  logic         enable_rise;

  logic [127:0] align_data;
  logic         align_write;
  logic         words_ready;
  logic [127:0] aligned_word;

  logic         port_valid;
  logic         port_frame;
  logic [2:0]   port_beam;
  logic         frame_start;
  logic         frame_bank;
  logic         adder_bank;
  logic [47:0]  adder_contribution;

  logic         frame_begin;
  logic         frame_live;
  logic         next_known;
  logic         staged_known;
  logic         current_bank;
  logic         switch_pending;

  logic         weight_read;
  logic [5:0]   weight_read_address;
  logic [31:0]  weight_read_data;
  logic         weight_write;
  logic [5:0]   weight_write_address;
  logic [31:0]  weight_write_data;

  logic         contribution_write;
  logic         contribution_bank;
  logic [2:0]   contribution_beam;
  logic [47:0]  contribution;

  // sample capture
  always_ff @(posedge sample_clk) begin
    capture_data <= sample_data;
  end

  always_ff @(posedge sample_clk) begin
    if (!sample_rst_n) begin
      capture_valid <= 1'b0;
      capture_tick <= 1'b0;
      capture_apply <= 1'b0;
    end else begin
      capture_valid <= sample_valid;
      capture_tick <= sync_tick;
      capture_apply <= sync_apply;
    end
  end

  always_ff @(posedge sample_clk) begin
    sample_reset_state <= !sample_rst_n;
  end

  // downconverter
  dbf_ddc u_ddc (
    .clk          (sample_clk),
    .rst_n        (sample_rst_n),
    .scan_en      (scan_en),
    .sample_data  (capture_data),
    .sample_valid (capture_valid),
    .tick         (capture_tick),
    .apply        (capture_apply),
    .nco_step     (commit_step),
    .nco_phase    (commit_phase),
    .align_data   (align_data),
    .align_write  (align_write)
  );

  // shadow registers
  dbf_tile_shadow u_shadow (
    .clk           (sample_clk),
    .rst_n         (sample_rst_n),
    .scan_en       (scan_en),
    .apply         (capture_apply),
    .commit_enable (commit_enable),
    .commit_delay  (commit_delay),
    .enable        (enable),
    .delay         (delay),
    .enable_rise   (enable_rise)
  );

  // ring path
  dbf_ring_path u_ring (
    .clk               (sample_clk),
    .rst_n             (sample_rst_n),
    .ring_in_sum       (ring_in_sum),
    .ring_in_beam      (ring_in_beam),
    .ring_in_valid     (ring_in_valid),
    .ring_in_frame     (ring_in_frame),
    .ring_out_sum      (ring_out_sum),
    .ring_out_beam     (ring_out_beam),
    .ring_out_valid    (ring_out_valid),
    .ring_out_frame    (ring_out_frame),
    .port_valid        (port_valid),
    .port_frame        (port_frame),
    .port_beam         (port_beam),
    .frame_start       (frame_start),
    .frame_bank        (frame_bank),
    .contribution_bank (adder_bank),
    .contribution      (adder_contribution)
  );

  // weight banks in use
  dbf_bank_control u_bank_control (
    .clk            (sample_clk),
    .rst_n          (sample_rst_n),
    .port_valid     (port_valid),
    .port_frame     (port_frame),
    .port_beam      (port_beam),
    .frame_start    (frame_start),
    .frame_begin    (frame_begin),
    .next_known     (next_known),
    .staged_known   (staged_known),
    .current_bank   (current_bank),
    .switch_pending (switch_pending)
  );

  // alignment memory
  dbf_align u_align (
    .clk          (sample_clk),
    .rst_n        (sample_rst_n),
    .scan_en      (scan_en),
    .read_request (frame_start),
    .delay        (delay),
    .count_clear  (enable_rise),
    .align_write  (align_write),
    .align_data   (align_data),
    .words_ready  (words_ready),
    .word         (aligned_word)
  );

  // beam mac
  dbf_mac u_mac (
    .clk                (sample_clk),
    .rst_n              (sample_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .frame_bank         (frame_bank),
    .enable             (enable),
    .words_ready        (words_ready),
    .bank_ready         (staged_known),
    .weight_bank        (current_bank),
    .word               (aligned_word),
    .frame_begin        (frame_begin),
    .frame_live         (frame_live),
    .weight_read        (weight_read),
    .weight_address     (weight_read_address),
    .weight_data        (weight_read_data),
    .contribution_write (contribution_write),
    .contribution_bank  (contribution_bank),
    .contribution_beam  (contribution_beam),
    .contribution       (contribution)
  );

  dbf_weight_ram u_weight_ram (
    .write_clk  (fabric_clk),
    .write      (weight_write),
    .write_addr (weight_write_address),
    .write_data (weight_write_data),
    .read_clk   (sample_clk),
    .read       (weight_read),
    .read_addr  (weight_read_address),
    .read_data  (weight_read_data)
  );

  // contribution banks
  dbf_contrib_banks u_banks (
    .clk         (sample_clk),
    .rst_n       (sample_rst_n),
    .scan_en     (scan_en),
    .write       (contribution_write),
    .write_bank  (contribution_bank),
    .write_beam  (contribution_beam),
    .write_data  (contribution),
    .frame_start (frame_start),
    .read_valid  (port_valid),
    .read_bank   (adder_bank),
    .read_beam   (port_beam),
    .read_data   (adder_contribution)
  );

  // configuration port
  dbf_tile_config u_config (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .scan_en        (scan_en),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .sample_reset   (sample_reset_state),
    .current_bank   (current_bank),
    .bank_known     (next_known),
    .switch_pending (switch_pending),
    .live           (frame_live),
    .commit_enable  (commit_enable),
    .commit_step    (commit_step),
    .commit_phase   (commit_phase),
    .commit_delay   (commit_delay),
    .weight_write   (weight_write),
    .weight_address (weight_write_address),
    .weight_data    (weight_write_data)
  );

  // scan insertion connects the chains
  assign scan_out = '0;

endmodule
