module dbf_top
  import dbf_pkg::*;
(
  input  logic         sample_clk,
  input  logic         fabric_clk,
  input  logic         sample_rst_n,
  input  logic         fabric_rst_n,
  input  logic [383:0] sample_data,
  input  logic [7:0]   sample_valid,
  input  logic [47:0]  ring_in_sum,
  input  logic [2:0]   ring_in_beam,
  input  logic         ring_in_valid,
  input  logic         ring_in_frame,
  output logic [47:0]  ring_out_sum,
  output logic [2:0]   ring_out_beam,
  output logic         ring_out_valid,
  output logic         ring_out_frame,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // pipeline registers between the west end of the spine and every tile
  localparam int SAMPLE_RESET_STAGES = RESET_RELEASE - 2;
  localparam int FABRIC_RESET_STAGES = FABRIC_RESET_RELEASE - 2;
  localparam int SYNC_STAGES = 2;

  logic sample_rst_synced_n;
  logic fabric_rst_synced_n;
  logic top_sample_rst_n;
  logic top_fabric_rst_n;
  logic error_response;
  logic [7:0] tile_sample_rst_n;
  logic [7:0] tile_fabric_rst_n;
  logic [47:0] tile_sample_data [8];
  logic [7:0] tile_sample_valid;
  logic [7:0] tile_sync_tick;
  logic [7:0] tile_sync_apply;

  logic [47:0] ring_in_sum_tile [8];
  logic [2:0] ring_in_beam_tile [8];
  logic [7:0] ring_in_valid_tile;
  logic [7:0] ring_in_frame_tile;
  logic [47:0] ring_out_sum_tile [8];
  logic [2:0] ring_out_beam_tile [8];
  logic [7:0] ring_out_valid_tile;
  logic [7:0] ring_out_frame_tile;

  logic [7:0] cfg_sel;
  logic cfg_write;
  logic [6:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata [8];

  logic [TILE_CHAINS-1:0] tile_scan_in [8];
  logic [TILE_CHAINS-1:0] tile_scan_out [8];
  logic                   fabric_scan_head;

  logic ingress_start;
  logic [47:0] head_sum;
  logic [2:0] head_beam;
  logic head_frame;
  logic head_present;
  logic overflow;
  logic underflow;
  logic fifo_error;
  logic fifo_flush;
  logic pop;
  logic tick_fire;
  logic tick;
  logic apply;
  logic write_allow;
  logic release_start;
  logic originate_start;
  logic pulse_restart;
  logic timer_flush;
  logic locked;
  logic marker_event;
  logic [47:0] release_sum;
  logic [2:0] release_beam;
  logic release_valid;
  logic release_frame;
  logic [31:0] frame_count;
  logic [31:0] pulse_count;
  logic bank_arm_seen;

  logic request;
  logic commit_flag;
  logic commit_valid;
  logic hold;
  logic acknowledge;
  logic commit_due;
  logic request_ready;
  logic serve_at_tick;
  logic load_head;
  logic load_head_entry;
  logic load_relock;
  logic [5:0] load_interval;
  logic reset_chain_head;
  logic [4:0] reset_tick_phase;
  logic chain_head;
  logic [4:0] tick_phase;
  logic [15:0] pulse_frames;

  logic register_write;
  logic [2:0] register_index;
  logic [31:0] register_wdata;
  logic [31:0] register_rdata;
  logic commit;
  logic committed_chain_head;
  logic [4:0] committed_tick_phase;
  logic [15:0] committed_pulse_frames;
  logic bank_arm;
  logic [31:0] mirror_frame_count;
  logic [31:0] mirror_pulse_count;
  logic mirror_locked;
  logic sample_reset;
  logic overflow_seen;
  logic underflow_seen;

  // reset synchronizers and equal reset pipelines
  dbf_reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .raw_rst_n (sample_rst_n),
    .rst_n     (sample_rst_synced_n)
  );

  dbf_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .raw_rst_n (fabric_rst_n),
    .rst_n     (fabric_rst_synced_n)
  );

  dbf_pipe #(.WIDTH(1), .STAGES(SAMPLE_RESET_STAGES)) u_sample_reset_pipe (
    .clk      (sample_clk),
    .data_in  (sample_rst_synced_n),
    .data_out (top_sample_rst_n)
  );

  // The fabric pipeline is two stages longer, so a fabric reset clears the
  // commit-valid flag well before it clears the committed sets.
  dbf_pipe #(.WIDTH(1), .STAGES(FABRIC_RESET_STAGES)) u_fabric_reset_pipe (
    .clk      (fabric_clk),
    .data_in  (fabric_rst_synced_n),
    .data_out (top_fabric_rst_n)
  );

  // per-tile pipelines for resets, sample words, tick and apply
  for (genvar t = 0; t < TILES; t++) begin : g_tile_feed
    dbf_pipe #(.WIDTH(1), .STAGES(SAMPLE_RESET_STAGES)) u_sample_reset_pipe (
      .clk      (sample_clk),
      .data_in  (sample_rst_synced_n),
      .data_out (tile_sample_rst_n[t])
    );

    dbf_pipe #(.WIDTH(1), .STAGES(FABRIC_RESET_STAGES)) u_fabric_reset_pipe (
      .clk      (fabric_clk),
      .data_in  (fabric_rst_synced_n),
      .data_out (tile_fabric_rst_n[t])
    );

    dbf_pipe #(.WIDTH(49), .STAGES(1)) u_sample_pipe (
      .clk      (sample_clk),
      .data_in  ({sample_valid[t], sample_data[48*t +: 48]}),
      .data_out ({tile_sample_valid[t], tile_sample_data[t]})
    );

    // the tiles take their committed sets at sync_apply, qualified by the hold and by commit valid
    dbf_pipe #(.WIDTH(2), .STAGES(SYNC_STAGES)) u_sync_pipe (
      .clk      (sample_clk),
      .data_in  ({apply, tick}),
      .data_out ({tile_sync_apply[t], tile_sync_tick[t]})
    );
  end

  // ring ingress and deskew
  assign fifo_error = overflow || underflow;
  assign fifo_flush = timer_flush || underflow;

  dbf_deskew_fifo u_fifo (
    .clk           (sample_clk),
    .rst_n         (top_sample_rst_n),
    .scan_en       (scan_en),
    .ring_in_sum   (ring_in_sum),
    .ring_in_beam  (ring_in_beam),
    .ring_in_valid (ring_in_valid),
    .ring_in_frame (ring_in_frame),
    .write_allow   (write_allow),
    .flush         (fifo_flush),
    .pop           (pop),
    .ingress_start (ingress_start),
    .head_sum      (head_sum),
    .head_beam     (head_beam),
    .head_frame    (head_frame),
    .head_present  (head_present),
    .overflow      (overflow)
  );

  // pulse timing
  dbf_pulse_timer u_pulse_timer (
    .clk                (sample_clk),
    .rst_n              (top_sample_rst_n),
    .chain_head         (chain_head),
    .tick_phase         (tick_phase),
    .reset_chain_head   (reset_chain_head),
    .reset_tick_phase   (reset_tick_phase),
    .load_head          (load_head),
    .load_head_entry    (load_head_entry),
    .load_relock        (load_relock),
    .load_interval      (load_interval),
    .serve_at_tick      (serve_at_tick),
    .request_ready      (request_ready),
    .ingress_start      (ingress_start),
    .error              (fifo_error),
    .tick_fire          (tick_fire),
    .tick               (tick),
    .write_allow        (write_allow),
    .release_start      (release_start),
    .originate_start    (originate_start),
    .pulse_restart      (pulse_restart),
    .flush              (timer_flush),
    .locked             (locked)
  );

  // armed bank, a level that needs no qualifier
  dbf_sync u_bank_arm_sync (
    .clk      (sample_clk),
    .rst_n    (top_sample_rst_n),
    .async_in (bank_arm),
    .sync_out (bank_arm_seen)
  );

  dbf_frame_release u_frame_release (
    .clk             (sample_clk),
    .rst_n           (top_sample_rst_n),
    .scan_en         (scan_en),
    .release_start   (release_start),
    .originate_start (originate_start),
    .pulse_restart   (pulse_restart),
    .abort           (overflow),
    .bank_arm        (bank_arm_seen),
    .pulse_frames    (pulse_frames),
    .head_sum        (head_sum),
    .head_beam       (head_beam),
    .head_frame      (head_frame),
    .head_present    (head_present),
    .pop             (pop),
    .underflow       (underflow),
    .marker_event    (marker_event),
    .out_sum         (release_sum),
    .out_beam        (release_beam),
    .out_valid       (release_valid),
    .out_frame       (release_frame),
    .frame_count     (frame_count),
    .pulse_count     (pulse_count)
  );

  dbf_apply_control u_apply_control (
    .clk                    (sample_clk),
    .rst_n                  (top_sample_rst_n),
    .scan_en                (scan_en),
    .request                (request),
    .commit_flag            (commit_flag),
    .commit_valid           (commit_valid),
    .fabric_rst_n           (fabric_rst_synced_n),
    .committed_chain_head   (committed_chain_head),
    .committed_tick_phase   (committed_tick_phase),
    .committed_pulse_frames (committed_pulse_frames),
    .tick_fire              (tick_fire),
    .marker_event           (marker_event),
    .hold                   (hold),
    .acknowledge            (acknowledge),
    .apply                  (apply),
    .request_ready          (request_ready),
    .serve_at_tick          (serve_at_tick),
    .load_head              (load_head),
    .load_head_entry        (load_head_entry),
    .load_relock            (load_relock),
    .load_interval          (load_interval),
    .reset_chain_head       (reset_chain_head),
    .reset_tick_phase       (reset_tick_phase),
    .chain_head             (chain_head),
    .tick_phase             (tick_phase),
    .pulse_frames           (pulse_frames)
  );

  // feed register in front of tile 0
  dbf_station u_feed (
    .clk       (sample_clk),
    .in_sum    (release_sum),
    .in_beam   (release_beam),
    .in_valid  (release_valid),
    .in_frame  (release_frame),
    .out_sum   (ring_in_sum_tile[0]),
    .out_beam  (ring_in_beam_tile[0]),
    .out_valid (ring_in_valid_tile[0]),
    .out_frame (ring_in_frame_tile[0])
  );

  // one station for each hop
  dbf_station u_station_1 (
    .clk       (sample_clk),
    .in_sum    (ring_out_sum_tile[0]),
    .in_beam   (ring_out_beam_tile[0]),
    .in_valid  (ring_out_valid_tile[0]),
    .in_frame  (ring_out_frame_tile[0]),
    .out_sum   (ring_in_sum_tile[1]),
    .out_beam  (ring_in_beam_tile[1]),
    .out_valid (ring_in_valid_tile[1]),
    .out_frame (ring_in_frame_tile[1])
  );
  dbf_station u_station_2 (
    .clk       (sample_clk),
    .in_sum    (ring_out_sum_tile[1]),
    .in_beam   (ring_out_beam_tile[1]),
    .in_valid  (ring_out_valid_tile[1]),
    .in_frame  (ring_out_frame_tile[1]),
    .out_sum   (ring_in_sum_tile[2]),
    .out_beam  (ring_in_beam_tile[2]),
    .out_valid (ring_in_valid_tile[2]),
    .out_frame (ring_in_frame_tile[2])
  );
  dbf_station u_station_3 (
    .clk       (sample_clk),
    .in_sum    (ring_out_sum_tile[2]),
    .in_beam   (ring_out_beam_tile[2]),
    .in_valid  (ring_out_valid_tile[2]),
    .in_frame  (ring_out_frame_tile[2]),
    .out_sum   (ring_in_sum_tile[3]),
    .out_beam  (ring_in_beam_tile[3]),
    .out_valid (ring_in_valid_tile[3]),
    .out_frame (ring_in_frame_tile[3])
  );
  dbf_station u_station_4 (
    .clk       (sample_clk),
    .in_sum    (ring_out_sum_tile[3]),
    .in_beam   (ring_out_beam_tile[3]),
    .in_valid  (ring_out_valid_tile[3]),
    .in_frame  (ring_out_frame_tile[3]),
    .out_sum   (ring_in_sum_tile[4]),
    .out_beam  (ring_in_beam_tile[4]),
    .out_valid (ring_in_valid_tile[4]),
    .out_frame (ring_in_frame_tile[4])
  );
  dbf_station u_station_5 (
    .clk       (sample_clk),
    .in_sum    (ring_out_sum_tile[4]),
    .in_beam   (ring_out_beam_tile[4]),
    .in_valid  (ring_out_valid_tile[4]),
    .in_frame  (ring_out_frame_tile[4]),
    .out_sum   (ring_in_sum_tile[5]),
    .out_beam  (ring_in_beam_tile[5]),
    .out_valid (ring_in_valid_tile[5]),
    .out_frame (ring_in_frame_tile[5])
  );
  dbf_station u_station_6 (
    .clk       (sample_clk),
    .in_sum    (ring_out_sum_tile[5]),
    .in_beam   (ring_out_beam_tile[5]),
    .in_valid  (ring_out_valid_tile[5]),
    .in_frame  (ring_out_frame_tile[5]),
    .out_sum   (ring_in_sum_tile[6]),
    .out_beam  (ring_in_beam_tile[6]),
    .out_valid (ring_in_valid_tile[6]),
    .out_frame (ring_in_frame_tile[6])
  );
  dbf_station u_station_7 (
    .clk       (sample_clk),
    .in_sum    (ring_out_sum_tile[6]),
    .in_beam   (ring_out_beam_tile[6]),
    .in_valid  (ring_out_valid_tile[6]),
    .in_frame  (ring_out_frame_tile[6]),
    .out_sum   (ring_in_sum_tile[7]),
    .out_beam  (ring_in_beam_tile[7]),
    .out_valid (ring_in_valid_tile[7]),
    .out_frame (ring_in_frame_tile[7])
  );
  // egress
  dbf_egress u_egress (
    .clk       (sample_clk),
    .rst_n     (top_sample_rst_n),
    .in_sum    (ring_out_sum_tile[7]),
    .in_beam   (ring_out_beam_tile[7]),
    .in_valid  (ring_out_valid_tile[7]),
    .in_frame  (ring_out_frame_tile[7]),
    .out_sum   (ring_out_sum),
    .out_beam  (ring_out_beam),
    .out_valid (ring_out_valid),
    .out_frame (ring_out_frame)
  );

  // tiles
  dbf_tile u_tile_0 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[0]),
    .fabric_rst_n   (tile_fabric_rst_n[0]),
    .sample_data    (tile_sample_data[0]),
    .sample_valid   (tile_sample_valid[0]),
    .ring_in_sum    (ring_in_sum_tile[0]),
    .ring_in_beam   (ring_in_beam_tile[0]),
    .ring_in_valid  (ring_in_valid_tile[0]),
    .ring_in_frame  (ring_in_frame_tile[0]),
    .ring_out_sum   (ring_out_sum_tile[0]),
    .ring_out_beam  (ring_out_beam_tile[0]),
    .ring_out_valid (ring_out_valid_tile[0]),
    .ring_out_frame (ring_out_frame_tile[0]),
    .cfg_sel        (cfg_sel[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[0]),
    .sync_tick      (tile_sync_tick[0]),
    .sync_apply     (tile_sync_apply[0]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );
  dbf_tile u_tile_1 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[1]),
    .fabric_rst_n   (tile_fabric_rst_n[1]),
    .sample_data    (tile_sample_data[1]),
    .sample_valid   (tile_sample_valid[1]),
    .ring_in_sum    (ring_in_sum_tile[1]),
    .ring_in_beam   (ring_in_beam_tile[1]),
    .ring_in_valid  (ring_in_valid_tile[1]),
    .ring_in_frame  (ring_in_frame_tile[1]),
    .ring_out_sum   (ring_out_sum_tile[1]),
    .ring_out_beam  (ring_out_beam_tile[1]),
    .ring_out_valid (ring_out_valid_tile[1]),
    .ring_out_frame (ring_out_frame_tile[1]),
    .cfg_sel        (cfg_sel[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[1]),
    .sync_tick      (tile_sync_tick[1]),
    .sync_apply     (tile_sync_apply[1]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );
  dbf_tile u_tile_2 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[2]),
    .fabric_rst_n   (tile_fabric_rst_n[2]),
    .sample_data    (tile_sample_data[2]),
    .sample_valid   (tile_sample_valid[2]),
    .ring_in_sum    (ring_in_sum_tile[2]),
    .ring_in_beam   (ring_in_beam_tile[2]),
    .ring_in_valid  (ring_in_valid_tile[2]),
    .ring_in_frame  (ring_in_frame_tile[2]),
    .ring_out_sum   (ring_out_sum_tile[2]),
    .ring_out_beam  (ring_out_beam_tile[2]),
    .ring_out_valid (ring_out_valid_tile[2]),
    .ring_out_frame (ring_out_frame_tile[2]),
    .cfg_sel        (cfg_sel[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[2]),
    .sync_tick      (tile_sync_tick[2]),
    .sync_apply     (tile_sync_apply[2]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );
  dbf_tile u_tile_3 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[3]),
    .fabric_rst_n   (tile_fabric_rst_n[3]),
    .sample_data    (tile_sample_data[3]),
    .sample_valid   (tile_sample_valid[3]),
    .ring_in_sum    (ring_in_sum_tile[3]),
    .ring_in_beam   (ring_in_beam_tile[3]),
    .ring_in_valid  (ring_in_valid_tile[3]),
    .ring_in_frame  (ring_in_frame_tile[3]),
    .ring_out_sum   (ring_out_sum_tile[3]),
    .ring_out_beam  (ring_out_beam_tile[3]),
    .ring_out_valid (ring_out_valid_tile[3]),
    .ring_out_frame (ring_out_frame_tile[3]),
    .cfg_sel        (cfg_sel[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[3]),
    .sync_tick      (tile_sync_tick[3]),
    .sync_apply     (tile_sync_apply[3]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );
  dbf_tile u_tile_4 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[4]),
    .fabric_rst_n   (tile_fabric_rst_n[4]),
    .sample_data    (tile_sample_data[4]),
    .sample_valid   (tile_sample_valid[4]),
    .ring_in_sum    (ring_in_sum_tile[4]),
    .ring_in_beam   (ring_in_beam_tile[4]),
    .ring_in_valid  (ring_in_valid_tile[4]),
    .ring_in_frame  (ring_in_frame_tile[4]),
    .ring_out_sum   (ring_out_sum_tile[4]),
    .ring_out_beam  (ring_out_beam_tile[4]),
    .ring_out_valid (ring_out_valid_tile[4]),
    .ring_out_frame (ring_out_frame_tile[4]),
    .cfg_sel        (cfg_sel[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[4]),
    .sync_tick      (tile_sync_tick[4]),
    .sync_apply     (tile_sync_apply[4]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );
  dbf_tile u_tile_5 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[5]),
    .fabric_rst_n   (tile_fabric_rst_n[5]),
    .sample_data    (tile_sample_data[5]),
    .sample_valid   (tile_sample_valid[5]),
    .ring_in_sum    (ring_in_sum_tile[5]),
    .ring_in_beam   (ring_in_beam_tile[5]),
    .ring_in_valid  (ring_in_valid_tile[5]),
    .ring_in_frame  (ring_in_frame_tile[5]),
    .ring_out_sum   (ring_out_sum_tile[5]),
    .ring_out_beam  (ring_out_beam_tile[5]),
    .ring_out_valid (ring_out_valid_tile[5]),
    .ring_out_frame (ring_out_frame_tile[5]),
    .cfg_sel        (cfg_sel[5]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[5]),
    .sync_tick      (tile_sync_tick[5]),
    .sync_apply     (tile_sync_apply[5]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );
  dbf_tile u_tile_6 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[6]),
    .fabric_rst_n   (tile_fabric_rst_n[6]),
    .sample_data    (tile_sample_data[6]),
    .sample_valid   (tile_sample_valid[6]),
    .ring_in_sum    (ring_in_sum_tile[6]),
    .ring_in_beam   (ring_in_beam_tile[6]),
    .ring_in_valid  (ring_in_valid_tile[6]),
    .ring_in_frame  (ring_in_frame_tile[6]),
    .ring_out_sum   (ring_out_sum_tile[6]),
    .ring_out_beam  (ring_out_beam_tile[6]),
    .ring_out_valid (ring_out_valid_tile[6]),
    .ring_out_frame (ring_out_frame_tile[6]),
    .cfg_sel        (cfg_sel[6]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[6]),
    .sync_tick      (tile_sync_tick[6]),
    .sync_apply     (tile_sync_apply[6]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );
  dbf_tile u_tile_7 (
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .sample_rst_n   (tile_sample_rst_n[7]),
    .fabric_rst_n   (tile_fabric_rst_n[7]),
    .sample_data    (tile_sample_data[7]),
    .sample_valid   (tile_sample_valid[7]),
    .ring_in_sum    (ring_in_sum_tile[7]),
    .ring_in_beam   (ring_in_beam_tile[7]),
    .ring_in_valid  (ring_in_valid_tile[7]),
    .ring_in_frame  (ring_in_frame_tile[7]),
    .ring_out_sum   (ring_out_sum_tile[7]),
    .ring_out_beam  (ring_out_beam_tile[7]),
    .ring_out_valid (ring_out_valid_tile[7]),
    .ring_out_frame (ring_out_frame_tile[7]),
    .cfg_sel        (cfg_sel[7]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[7]),
    .sync_tick      (tile_sync_tick[7]),
    .sync_apply     (tile_sync_apply[7]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );
  // host port
  dbf_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .rst_n          (top_fabric_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .register_write (register_write),
    .register_index (register_index),
    .register_wdata (register_wdata),
    .register_rdata (register_rdata),
    .commit_due     (commit_due),
    .commit         (commit),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .error_response (error_response)
  );

  dbf_global_regs u_global_regs (
    .clk                    (fabric_clk),
    .rst_n                  (top_fabric_rst_n),
    .early_rst_n            (fabric_rst_synced_n),
    .scan_en                (scan_en),
    .write                  (register_write),
    .write_index            (register_index),
    .write_data             (register_wdata),
    .read_index             (register_index),
    .read_data              (register_rdata),
    .commit_due             (commit_due),
    .commit                 (commit),
    .request                (request),
    .commit_flag            (commit_flag),
    .commit_valid           (commit_valid),
    .hold                   (hold),
    .acknowledge            (acknowledge),
    .committed_chain_head   (committed_chain_head),
    .committed_tick_phase   (committed_tick_phase),
    .committed_pulse_frames (committed_pulse_frames),
    .bank_arm               (bank_arm),
    .mirror_frame_count     (mirror_frame_count),
    .mirror_pulse_count     (mirror_pulse_count),
    .mirror_locked          (mirror_locked),
    .sample_reset           (sample_reset),
    .overflow_seen          (overflow_seen),
    .underflow_seen         (underflow_seen),
    .error_response         (error_response)
  );

  dbf_mirror u_mirror (
    .sample_clk         (sample_clk),
    .sample_rst_n       (top_sample_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (top_fabric_rst_n),
    .scan_en            (scan_en),
    .frame_count        (frame_count),
    .pulse_count        (pulse_count),
    .locked             (locked),
    .overflow           (overflow),
    .underflow          (underflow),
    .mirror_frame_count (mirror_frame_count),
    .mirror_pulse_count (mirror_pulse_count),
    .mirror_locked      (mirror_locked),
    .sample_reset       (sample_reset),
    .overflow_seen      (overflow_seen),
    .underflow_seen     (underflow_seen)
  );

  // chains 2t and 2t+1 run through tile t, and chain 16 through every tile's fabric chain
  for (genvar t = 0; t < TILES; t++) begin : g_scan
    assign scan_out[2*t] = tile_scan_out[t][0];
    assign scan_out[2*t+1] = tile_scan_out[t][1];
  end

  // Chain 16 reaches tile 0 through a register of the top, so that the port's outside delay
  // and the spine's wire do not eat into the tile's own budget for its fabric scan input.
  dbf_pipe #(.WIDTH(1), .STAGES(1)) u_fabric_scan_pipe (
    .clk      (fabric_clk),
    .data_in  (scan_in[16]),
    .data_out (fabric_scan_head)
  );

  assign tile_scan_in[0] = {fabric_scan_head, scan_in[1], scan_in[0]};
  assign tile_scan_in[1] = {tile_scan_out[0][2], scan_in[3], scan_in[2]};
  assign tile_scan_in[2] = {tile_scan_out[1][2], scan_in[5], scan_in[4]};
  assign tile_scan_in[3] = {tile_scan_out[2][2], scan_in[7], scan_in[6]};
  assign tile_scan_in[4] = {tile_scan_out[3][2], scan_in[9], scan_in[8]};
  assign tile_scan_in[5] = {tile_scan_out[4][2], scan_in[11], scan_in[10]};
  assign tile_scan_in[6] = {tile_scan_out[5][2], scan_in[13], scan_in[12]};
  assign tile_scan_in[7] = {tile_scan_out[6][2], scan_in[15], scan_in[14]};
  assign scan_out[16] = tile_scan_out[7][2];

  // the top's own sample flops join chain 17 at scan insertion
  assign scan_out[17] = 1'b0;

endmodule
