module dbf_tile_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        sample_reset,
  input  logic        current_bank,
  input  logic        bank_known,
  input  logic        switch_pending,
  input  logic        live,
  output logic        commit_enable,
  output logic [31:0] commit_step,
  output logic [31:0] commit_phase,
  output logic [7:0]  commit_delay,
  output logic        weight_write,
  output logic [5:0]  weight_address,
  output logic [31:0] weight_data
);

  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] NCO_STEP = 7'h01;
  localparam logic [6:0] NCO_PHASE = 7'h02;
  localparam logic [6:0] DELAY = 7'h03;
  localparam logic [6:0] STATUS = 7'h04;
  localparam logic [6:0] COMMIT = 7'h3f;

  logic        sync_sample_reset;
  logic        sync_current_bank;
  logic        sync_bank_known;
  logic        sync_switch_pending;
  logic        sync_live;
  logic [2:0]  view_count;
  logic        view_settled;

  logic        read_access;
  logic        write_access;
  logic        weight_access;
  logic        weight_accept;
  logic        control_write;
  logic        step_write;
  logic        phase_write;
  logic        delay_write;
  logic        status_write;
  logic        commit_write;

  logic        staged_enable;
  logic [31:0] staged_step;
  logic [31:0] staged_phase;
  logic [7:0]  staged_delay;
  logic        write_dropped;
  logic [31:0] read_data;

  logic        control_clk;
  logic        step_clk;
  logic        phase_clk;
  logic        delay_clk;
  logic        commit_clk;
  logic        read_clk;
  logic        weight_clk;

  // sample-domain status
  dbf_sync u_sample_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sample_reset),
    .sync_out (sync_sample_reset)
  );

  // The bank flags cross on separate synchronizers and may arrive a cycle
  // apart. This is safe because of the order in which they change. A marker
  // frame starts at least 64 ns before the mac first reads the bank it names,
  // its pending switch reaches the port within about 10 ns, and an accepted
  // write lands one cycle after it is accepted. The current bank changes only
  // while a switch is pending, and the switch stays pending for 32 ns more, so
  // the port never pairs an old current bank with an ended switch.
  dbf_sync u_current_bank_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (current_bank),
    .sync_out (sync_current_bank)
  );

  dbf_sync u_bank_known_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bank_known),
    .sync_out (sync_bank_known)
  );

  dbf_sync u_switch_pending_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (switch_pending),
    .sync_out (sync_switch_pending)
  );

  dbf_sync u_live_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (live),
    .sync_out (sync_live)
  );

  // access decode
  assign read_access = cfg_sel && !cfg_write;
  assign write_access = cfg_sel && cfg_write;
  assign control_write = write_access && cfg_addr == CONTROL;
  assign step_write = write_access && cfg_addr == NCO_STEP;
  assign phase_write = write_access && cfg_addr == NCO_PHASE;
  assign delay_write = write_access && cfg_addr == DELAY;
  assign status_write = write_access && cfg_addr == STATUS;
  assign commit_write = write_access && cfg_addr == COMMIT;
  assign weight_access = write_access && cfg_addr[6];

  // The synchronizers show their reset value for two cycles after a fabric
  // reset, which would read as a sample domain out of reset with no marker
  // seen, so weight writes wait for four cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_count <= '0;
    end else if (!view_settled) begin
      view_count <= view_count + 3'd1;
    end
  end

  assign view_settled = view_count[2];

  // weight write accept
  assign weight_accept = weight_access && view_settled && !sync_sample_reset
                         && (!sync_bank_known
                             || (!sync_switch_pending && cfg_addr[5] != sync_current_bank));

  // staged registers
  dbf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || control_write),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      staged_enable <= 1'b0;
    end else begin
      staged_enable <= cfg_wdata[0];
    end
  end

  dbf_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (!rst_n || step_write),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      staged_step <= '0;
    end else begin
      staged_step <= cfg_wdata;
    end
  end

  dbf_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (!rst_n || phase_write),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      staged_phase <= '0;
    end else begin
      staged_phase <= cfg_wdata;
    end
  end

  dbf_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (!rst_n || delay_write),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!rst_n) begin
      staged_delay <= '0;
    end else begin
      staged_delay <= cfg_wdata[7:0];
    end
  end

  // committed set
  dbf_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (!rst_n || commit_write),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      commit_enable <= 1'b0;
      commit_step <= '0;
      commit_phase <= '0;
      commit_delay <= '0;
    end else begin
      commit_enable <= staged_enable;
      commit_step <= staged_step;
      commit_phase <= staged_phase;
      commit_delay <= staged_delay;
    end
  end

  // weight write, one cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= weight_accept;
    end
  end

  dbf_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_accept),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_address <= cfg_addr[5:0];
    weight_data <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_dropped <= 1'b0;
    end else if (weight_access && !weight_accept) begin
      write_dropped <= 1'b1;
    end else if (status_write && cfg_wdata[1]) begin
      write_dropped <= 1'b0;
    end
  end

  // read data
  always_comb begin
    case (cfg_addr)
      CONTROL: read_data = {31'd0, staged_enable};
      NCO_STEP: read_data = staged_step;
      NCO_PHASE: read_data = staged_phase;
      DELAY: read_data = {24'd0, staged_delay};
      STATUS: read_data = {26'd0, sync_live, sync_switch_pending,
                           sync_bank_known, sync_current_bank, write_dropped, sync_sample_reset};
      default: read_data = '0;
    endcase
  end

  dbf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (!rst_n || read_access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
