module dbf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [31:0] register_wdata,
  input  logic [31:0] register_rdata,
  input  logic        commit_due,
  input  logic        commit,
  output logic [7:0]  cfg_sel,
  output logic        cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata [8],
  output logic        error_response
);

  typedef enum logic [3:0] {
    IDLE,
    WRITE_GLOBAL,
    WRITE_TILE,
    READ_GLOBAL,
    READ_TILE_ISSUE,
    READ_TILE_WAIT,
    READ_TILE_CAPTURE,
    ERROR_FIRST,
    ERROR_LAST,
    WRITE_TILE_WAIT,
    READ_TILE_WAIT_COMMIT
  } slave_state_t;

  localparam logic [6:0] COMMIT_WORD = 7'h3F;

  slave_state_t state;
  logic accept;
  logic size_ok;
  logic aligned;
  logic global_hit;
  logic tile_hit;
  logic decode_error;
  logic ready_state;
  logic [2:0] tile_index;
  logic [6:0] word;
  logic cfg_load;
  logic cfg_clk;
  logic rdata_load;
  logic rdata_clk;
  logic [31:0] tile_rdata;
  logic tile_access;

  // address phase decode
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok = (ahb_hsize == 3'b010);
  assign aligned = (ahb_haddr[1:0] == 2'b00);
  assign global_hit = (ahb_haddr[15:5] == 11'd0);
  assign tile_hit = (ahb_haddr[15:12] == 4'h1) && (ahb_haddr[8:2] != COMMIT_WORD);
  assign decode_error = !size_ok || !aligned || !(global_hit || tile_hit);

  assign ready_state = (state == IDLE)
                    || (state == WRITE_GLOBAL)
                    || (state == WRITE_TILE)
                    || (state == ERROR_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        READ_GLOBAL: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        READ_TILE_ISSUE: begin
          state <= READ_TILE_WAIT;
        end
        READ_TILE_WAIT: begin
          state <= READ_TILE_CAPTURE;
        end
        READ_TILE_CAPTURE: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        WRITE_TILE_WAIT: begin
          state <= WRITE_TILE;
          ahb_hreadyout <= 1'b1;
        end
        READ_TILE_WAIT_COMMIT: begin
          state <= READ_TILE_ISSUE;
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (accept && decode_error) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept && ahb_hwrite && !global_hit && commit_due) begin
            state <= WRITE_TILE_WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (accept && ahb_hwrite) begin
            state <= global_hit ? WRITE_GLOBAL : WRITE_TILE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end else if (accept && !global_hit && commit_due) begin
            state <= READ_TILE_WAIT_COMMIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (accept) begin
            state <= global_hit ? READ_GLOBAL : READ_TILE_ISSUE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // the first cycle of each ERROR response, for the sticky status bit
  assign error_response = (state == ERROR_FIRST);

  // address of the transfer in its data phase
  always_ff @(posedge clk) begin
    if (accept && ready_state) begin
      tile_index <= ahb_haddr[11:9];
      word <= ahb_haddr[8:2];
    end
  end

  // global registers take the write in the data phase
  assign register_write = (state == WRITE_GLOBAL);
  assign register_index = word[2:0];
  assign register_wdata = ahb_hwdata;

  // configuration bus to the tiles, where an apply writes the commit word in all of them.
  // A tile access that would meet the commit waits one cycle, so the two never share a cycle.
  assign tile_access = (state == WRITE_TILE) || (state == READ_TILE_ISSUE);
  assign cfg_load = tile_access || commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel <= '0;
    end else if (commit) begin
      cfg_sel <= 8'hFF;
    end else if (cfg_load) begin
      cfg_sel <= 8'd1 << tile_index;
    end else begin
      cfg_sel <= '0;
    end
  end

  dbf_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_load),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= commit || (state == WRITE_TILE);
    cfg_addr <= commit ? COMMIT_WORD : word;
    cfg_wdata <= ahb_hwdata;
  end

  // read data, registered
  assign tile_rdata = cfg_rdata[tile_index];
  assign rdata_load = (state == READ_GLOBAL) || (state == READ_TILE_CAPTURE) || !rst_n;

  dbf_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == READ_GLOBAL) begin
      ahb_hrdata <= register_rdata;
    end else begin
      ahb_hrdata <= tile_rdata;
    end
  end

endmodule
