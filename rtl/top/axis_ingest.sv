module axis_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [2:0]  s_axis_tuser,

  // configuration words
  output logic        config_valid,
  output logic        config_first,
  output logic        config_last,
  output logic [63:0] config_data,

  // row beats toward the slots
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_first,
  output logic        beat_last,
  output logic        frame_start,
  output logic        row_sof,
  output logic        row_eof,
  output logic        row_truncates,
  output logic [7:0]  ended_short_rows,
  output logic [7:0]  ended_long_rows,
  output logic [7:0]  frame_short_rows,
  output logic [7:0]  frame_long_rows
);

  logic [1:0][67:0] entry;
  logic [1:0]       entry_valid;
  logic             write_entry;
  logic             read_entry;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_last;
  logic [2:0]       head_user;
  logic             head_pop;
  logic             accept;

  logic        packet_start;
  logic        in_config;
  logic        in_row;
  logic        padding;
  logic [2:0]  row_beat;
  logic        frame_open;
  logic [7:0]  short_rows;
  logic [7:0]  long_rows;

  logic        config_beat;
  logic        row_start;
  logic        row_beat_in;
  logic        write;
  logic        complete;
  logic        add_short;
  logic        add_long;

  // skid buffer, two entries written from the pins and read through a pointer
  assign s_axis_tready = rst_n & ~&entry_valid;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign head_valid = |entry_valid;
  assign {head_user, head_last, head_data} = entry[read_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[write_entry] <= 1'b1;
        write_entry <= ~write_entry;
      end
      if (head_pop) begin
        entry_valid[read_entry] <= 1'b0;
        read_entry <= ~read_entry;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic [67:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & (write_entry == 1'(e))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end

    assign entry[e] = beat;
  end

  // packet decode
  assign config_beat = packet_start ? head_user[0] : in_config;
  assign row_start = packet_start & ~head_user[0] & (head_user[1] | frame_open);
  assign row_beat_in = packet_start ? row_start : in_row;

  assign config_valid = head_valid & ~padding & config_beat;
  assign config_first = packet_start;
  assign config_last = head_last;
  assign config_data = head_data;

  // row beats, zeros while padding a short row
  assign beat_valid = padding | (head_valid & row_beat_in);
  assign beat_data = padding ? 64'd0 : head_data;
  assign beat_first = ~padding & packet_start;
  assign beat_last = &row_beat;
  assign row_sof = head_user[1];
  assign row_eof = head_user[2];
  assign row_truncates = frame_open & head_user[1];
  assign ended_short_rows = short_rows;
  assign ended_long_rows = long_rows;

  assign head_pop = head_valid & ~padding & (~row_beat_in | beat_ready);
  assign write = beat_valid & beat_ready;
  assign complete = write & beat_last;
  assign frame_start = write & beat_first & head_user[1];

  // frame counts, saturating
  assign add_short = complete & padding & ~&short_rows;
  assign add_long = complete & ~padding & ~head_last & ~&long_rows;
  assign frame_short_rows = short_rows + {7'd0, add_short};
  assign frame_long_rows = long_rows + {7'd0, add_long};

  // packet and row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_start <= 1'b1;
      in_config <= 1'b0;
      in_row <= 1'b0;
      padding <= 1'b0;
      row_beat <= 3'd0;
      frame_open <= 1'b0;
      short_rows <= 8'd0;
      long_rows <= 8'd0;
    end else begin
      if (head_pop) begin
        packet_start <= head_last;
      end
      if (head_pop && packet_start) begin
        in_config <= head_user[0];
        in_row <= row_start;
      end

      if (write) begin
        row_beat <= row_beat + 3'd1;
      end
      if (write && !padding && head_last && !beat_last) begin
        padding <= 1'b1;
      end
      if (complete) begin
        padding <= 1'b0;
        in_row <= 1'b0;
      end

      if (write && beat_first) begin
        frame_open <= ~head_user[2];
      end
      if (frame_start) begin
        short_rows <= 8'd0;
        long_rows <= 8'd0;
      end
      if (complete) begin
        short_rows <= frame_short_rows;
        long_rows <= frame_long_rows;
      end
    end
  end

endmodule
