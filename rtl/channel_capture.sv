module channel_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic [31:0]     tx_word,
  input  logic [31:0]     obs_word,
  input  logic            word_valid,
  input  logic            read_issue,
  input  logic            read_bank,
  input  logic            read_obs,
  input  logic [1:0]      bank_release,
  output logic [3:0]      sram_enable,
  output logic [1:0]      sram_write,
  output logic [1:0][8:0] sram_address,
  output logic [31:0]     sram_tx_data,
  output logic [31:0]     sram_obs_data,
  output logic [1:0]      bank_full,
  output logic            ready_next,
  output logic            window_sample,
  output logic            window_first,
  output logic            window_last
);

  logic       writing;
  logic       writing_next;
  logic       write_bank;
  logic       write_bank_next;
  logic       data_valid;
  logic [8:0] write_address;
  logic [1:0] bank_full_next;
  logic [3:0] sram_enable_next;
  logic       data_clk;

  // capture state
  assign write_address = sram_address[write_bank];
  assign window_sample = writing & data_valid;
  assign window_first  = window_sample & (write_address == 9'd0);
  assign window_last   = window_sample & (write_address == 9'd511);

  assign writing_next    = start | (writing & ~window_last);
  assign write_bank_next = write_bank ^ window_last;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_full_next[bank] = (bank_full[bank] | (window_last & (write_bank == bank[0]))) & ~bank_release[bank];
    end
  end

  assign ready_next = ~writing_next & ~bank_full_next[write_bank_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      write_bank <= 1'b0;
      bank_full  <= '0;
    end else begin
      writing    <= writing_next;
      write_bank <= write_bank_next;
      bank_full  <= bank_full_next;
    end
  end

  // sram enables, sram index is 2 * bank + obs
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      sram_enable_next[sram] = (writing_next & (write_bank == sram[1])) | (read_issue & (read_bank == sram[1]) & (read_obs == sram[0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= '0;
    end else begin
      sram_enable <= sram_enable_next;
      sram_write  <= {writing_next & write_bank, writing_next & ~write_bank};
    end
  end

  // a bank address steps after every read and after every valid word
  // written. both end on a wrap to 0, so a bank starts from 0 without a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if ((sram_enable[2*bank] | sram_enable[2*bank+1]) & (~sram_write[bank] | data_valid)) begin
          sram_address[bank] <= sram_address[bank] + 9'd1;
        end
      end
    end
  end

  // write data
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((writing_next) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_tx_data  <= '0;
      sram_obs_data <= '0;
    end else begin
      sram_tx_data  <= tx_word;
      sram_obs_data <= obs_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= word_valid;
    end
  end

endmodule
