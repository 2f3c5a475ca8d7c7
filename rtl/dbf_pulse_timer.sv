module dbf_pulse_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       chain_head,
  input  logic [4:0] tick_phase,
  input  logic       reset_chain_head,
  input  logic [4:0] reset_tick_phase,
  input  logic       load_head,
  input  logic       load_head_entry,
  input  logic       load_relock,
  input  logic [5:0] load_interval,
  input  logic       serve_at_tick,
  input  logic       request_ready,
  input  logic       ingress_start,
  input  logic       error,
  output logic       tick_fire,
  output logic       tick,
  output logic       write_allow,
  output logic       release_start,
  output logic       originate_start,
  output logic       pulse_restart,
  output logic       flush,
  output logic       locked
);

  typedef enum logic [1:0] {
    SEEK,
    RUN,
    HEAD
  } timer_state_t;

  timer_state_t state;
  logic [5:0] countdown;
  logic [5:0] since_tick;
  logic accept;
  logic seek_fire;
  logic run_fire;
  logic load;
  logic next_head;
  logic head_entry;
  logic relock;
  logic [5:0] accept_floor;
  logic [3:0] release_due;
  logic [3:0] originate_due;
  logic [3:0] restart_due;

  // an ingress frame start is taken only if its tick comes at least 32 cycles after the last one
  always_ff @(posedge clk) begin
    accept_floor <= (tick_phase > 5'd30) ? 6'd0 : (6'd30 - {1'b0, tick_phase});
  end

  assign accept = (state == SEEK) && ingress_start && !flush && (since_tick >= accept_floor);

  // while no ingress is taken, a ready apply request brings a tick of its own
  assign seek_fire = (state == SEEK) && request_ready && (since_tick >= 6'd31) && !accept;
  assign run_fire = (state != SEEK) && (countdown == 6'd0);
  assign tick_fire = run_fire || seek_fire;

  // settings that an apply at this tick brings
  assign load = tick_fire && serve_at_tick;
  assign next_head = load ? load_head : chain_head;
  assign head_entry = load && load_head_entry;
  assign relock = load && load_relock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= reset_chain_head ? HEAD : SEEK;
    end else if (tick_fire && next_head) begin
      state <= HEAD;
    end else if ((state == RUN) && error) begin
      state <= SEEK;
    end else if (tick_fire && relock) begin
      state <= SEEK;
    end else if (accept) begin
      state <= RUN;
    end
  end

  // the count is free while seeking, so it needs no state here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= {1'b0, reset_tick_phase} + 6'd2;
    end else if (accept) begin
      countdown <= {1'b0, tick_phase};
    end else if (tick_fire) begin
      countdown <= (load && load_head) ? load_interval : 6'd31;
    end else begin
      countdown <= countdown - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_tick <= 6'd63;
    end else if (tick_fire) begin
      since_tick <= '0;
    end else if (since_tick != 6'd63) begin
      since_tick <= since_tick + 1'b1;
    end
  end

  // actions at the tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      flush <= 1'b0;
    end else begin
      tick <= tick_fire;
      flush <= tick_fire && (head_entry || relock);
    end
  end

  // The frame of a tick leaves four cycles after tick_fire, one cycle after
  // the tiles see the tick, so that it reaches tile 0 three cycles after the
  // tick. A FIFO error on the way cancels the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_due <= '0;
      originate_due <= '0;
      restart_due <= '0;
    end else begin
      release_due <= {release_due[2:0] & {3{!error}}, tick_fire && (state == RUN) && !next_head && !relock && !error};
      originate_due <= {originate_due[2:0], tick_fire && next_head};
      restart_due <= {restart_due[2:0], tick_fire && head_entry};
    end
  end

  assign release_start = release_due[3];
  assign originate_start = originate_due[3];
  assign pulse_restart = restart_due[3];

  assign write_allow = (state == RUN) || accept;
  assign locked = (state == RUN);

  // assertions wait for the first reset, because simulation may start from any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no tick interval is shorter than a frame
  tick_interval : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) tick_fire |-> (since_tick >= 6'd31));

endmodule
