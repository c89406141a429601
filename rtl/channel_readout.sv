module channel_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_request,
  input  logic             read_credit,
  input  logic [1:0]       bank_full,
  input  logic [3:0]       sram_enable,
  input  logic [1:0]       sram_write,
  input  logic [3:0][31:0] sram_data,
  output logic             read_issue,
  output logic             read_bank,
  output logic             read_obs,
  output logic [1:0]       bank_release,
  output logic [31:0]      rd_data,
  output logic             rd_valid,
  output logic             rd_last
);

  logic             pending;
  logic             streaming;
  logic             stream_begin;
  logic             issue_last;
  logic [9:0]       word_count;
  logic             sent_last;
  logic [3:0]       fetch;
  logic             fetch_last;
  logic [3:0][31:0] held_data;
  logic [1:0]       held_sram;
  logic             held_valid;
  logic             held_last;
  logic [3:0]       held_clk;
  logic             out_clk;

  // request and bank sequence
  assign stream_begin = pending & ~streaming & bank_full[read_bank];
  assign read_issue   = streaming & read_credit;
  assign issue_last   = read_issue & (word_count == 10'd1023);
  assign read_obs     = word_count[9];
  assign bank_release = {issue_last & read_bank, issue_last & ~read_bank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      streaming  <= 1'b0;
      read_bank  <= 1'b0;
      word_count <= '0;
    end else begin
      pending    <= read_request | (pending & ~stream_begin);
      streaming  <= stream_begin | (streaming & ~issue_last);
      read_bank  <= read_bank ^ issue_last;
      word_count <= word_count + 10'(read_issue);
    end
  end

  // flags following each read through the sram
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_last  <= 1'b0;
      fetch      <= '0;
      fetch_last <= 1'b0;
      held_sram  <= '0;
      held_valid <= 1'b0;
      held_last  <= 1'b0;
      rd_valid   <= 1'b0;
      rd_last    <= 1'b0;
    end else begin
      sent_last  <= issue_last;
      fetch      <= sram_enable & ~{sram_write[1], sram_write[1], sram_write[0], sram_write[0]};
      fetch_last <= sent_last;
      held_sram  <= {fetch[3] | fetch[2], fetch[3] | fetch[1]};
      held_valid <= |fetch;
      held_last  <= fetch_last;
      rd_valid   <= held_valid;
      rd_last    <= held_last;
    end
  end

  // sram outputs go straight into these registers
  for (genvar sram = 0; sram < 4; sram++) begin : g_held
    logic [31:0] word;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((fetch[sram]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (held_clk[sram])
    );

    always_ff @(posedge held_clk[sram] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= sram_data[sram];
      end
    end

    assign held_data[sram] = word;
  end

  // readout word
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((held_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= held_data[held_sram];
    end
  end

endmodule
