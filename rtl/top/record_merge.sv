module record_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       rec_valid,
  output logic [7:0]       rec_ready,
  input  logic [7:0][47:0] rec_data,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast
);

  localparam int TILES = 8;

  logic [TILES-1:0]       relay_valid;
  logic [TILES-1:0][47:0] relay_data;
  logic [TILES-1:0]       spare_valid;
  logic [TILES-1:0][47:0] spare_data;
  logic [TILES-1:0]       wait_valid;
  logic [TILES-1:0][47:0] wait_data;
  logic [TILES-1:0]       take;

  logic [TILES-1:0]       priority_mask;
  logic [TILES-1:0]       upper;
  logic [TILES-1:0]       candidates;
  logic [TILES-1:0]       pick;
  logic [TILES-1:0]       grant;
  logic                   load;
  logic [47:0]            chosen;
  logic [2:0]             chosen_tile;

  logic                   out_valid;
  logic [2:0]             out_tile;
  logic [47:0]            out_record;

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    logic accept;
    logic relay_free;

    // relay beside the tile
    assign rec_ready[i] = ~spare_valid[i];
    assign accept = rec_valid[i] & rec_ready[i];
    assign relay_free = ~relay_valid[i] | take[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        relay_valid[i] <= 1'b0;
        spare_valid[i] <= 1'b0;
      end else begin
        if (relay_free) begin
          relay_valid[i] <= spare_valid[i] | accept;
          spare_valid[i] <= 1'b0;
        end else if (accept) begin
          spare_valid[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (relay_free) begin
        relay_data[i] <= spare_valid[i] ? spare_data[i] : rec_data[i];
      end
      if (!relay_free && accept) begin
        spare_data[i] <= rec_data[i];
      end
    end

    // waiting slot beside the arbiter
    assign take[i] = relay_valid[i] & (~wait_valid[i] | grant[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_valid[i] <= 1'b0;
      end else if (take[i]) begin
        wait_valid[i] <= 1'b1;
      end else if (grant[i]) begin
        wait_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take[i]) begin
        wait_data[i] <= relay_data[i];
      end
    end
  end

  // round robin, the tile after the last grant comes first
  assign load = ~out_valid | m_axis_tready;
  assign upper = wait_valid & priority_mask;
  assign candidates = (|upper) ? upper : wait_valid;
  assign pick = candidates & (~candidates + 8'd1);
  assign grant = load ? pick : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|grant) begin
      priority_mask <= ~(pick | (pick - 8'd1));
    end
  end

  always_comb begin
    chosen = '0;
    chosen_tile = '0;
    for (int i = 0; i < TILES; i++) begin
      chosen = chosen | (wait_data[i] & {48{pick[i]}});
      chosen_tile = chosen_tile | (3'(i) & {3{pick[i]}});
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= |wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load && |wait_valid) begin
      out_tile <= chosen_tile;
      out_record <= chosen;
      m_axis_tlast <= chosen[27:25] == 3'd7;
    end
  end

  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tdata = {13'd0, out_tile, out_record};

  // a waiting record sees at most seven grants of other tiles
  for (genvar i = 0; i < TILES; i++) begin : g_wait_check
    logic [3:0] passed;

    always_ff @(posedge clk) begin
      if (!rst_n || !wait_valid[i] || grant[i]) begin
        passed <= 4'd0;
      end else if (|grant && passed != 4'd15) begin
        passed <= passed + 4'd1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) passed <= 4'd7);
  end

endmodule
