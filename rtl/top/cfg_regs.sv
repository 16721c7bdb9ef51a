module cfg_regs #(
  parameter int STAGES = 7,
  parameter int TILES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  config_valid,
  input  logic                  config_first,
  input  logic                  config_last,
  input  logic [63:0]           config_data,

  // a frame's first row enters the fill slot
  input  logic                  frame_start,

  output logic [4:0]            frame_min_width,
  output logic [3:0]            frame_pass_count,
  output logic [TILES-1:0][6:0] frame_offset
);

  localparam logic [63:0] HEADER = 64'h4D45_524C_0000_0003;

  logic [1:0]            beat;
  logic [1:0]            index;
  logic                  intact;
  logic                  fields_ok;
  logic                  load;
  logic [4:0]            pending_min_width;
  logic [3:0]            pending_pass_count;

  logic [4:0]            shadow_min_width;
  logic [3:0]            shadow_pass_count;
  logic [TILES-1:0][6:0] shadow_offset;
  logic                  pending_clk;
  logic                  shadow_clk;
  logic                  frame_clk;

  // packet check
  assign index = config_first ? 2'd0 : beat;
  assign fields_ok = (config_data[4:0] != 5'd0)
                   & (config_data[11:8] != 4'd0)
                   & (config_data[11:8] <= 4'(STAGES));
  assign load = config_valid & (index == 2'd2) & intact & config_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      intact <= 1'b0;
    end else if (config_valid) begin
      if (index != 2'd3) begin
        beat <= index + 2'd1;
      end
      case (index)
        2'd0: intact <= (config_data == HEADER) & ~config_last;
        2'd1: intact <= intact & fields_ok & ~config_last;
        default: intact <= 1'b0;
      endcase
    end
  end

  // The configuration's registers hold still while a frame streams: each group is clocked only
  // when it loads, the shadow also in reset.
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (config_valid & (index == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_min_width <= config_data[4:0];
    pending_pass_count <= config_data[11:8];
  end

  // shadow configuration
  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_min_width <= 5'd4;
      shadow_pass_count <= 4'(STAGES);
      for (int k = 0; k < TILES; k++) begin
        shadow_offset[k] <= 7'(16 * k);
      end
    end else begin
      shadow_min_width <= pending_min_width;
      shadow_pass_count <= pending_pass_count;
      for (int k = 0; k < TILES; k++) begin
        shadow_offset[k] <= config_data[8*k +: 7];
      end
    end
  end

  // configuration of the frame that is being filled
  always_ff @(posedge frame_clk) begin
    frame_min_width <= shadow_min_width;
    frame_pass_count <= shadow_pass_count;
    frame_offset <= shadow_offset;
  end

endmodule
