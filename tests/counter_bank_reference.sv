// Ungated counter bank reference

module counter_bank_reference (
  output logic        sram_read_enable,
  output logic [8:0]  sram_read_addr,
  input  logic [31:0] sram_read_data,
  output logic        sram_write_enable,
  output logic [8:0]  sram_write_addr,
  output logic [31:0] sram_write_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic [8:0]  op_word,
  input  logic [3:0]  op_tot,
  output logic        op_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic        init_done,
  output logic        busy
);

  localparam logic [11:0] COUNT_MAX = 12'hFFF;
  localparam logic [8:0] LAST_WORD = 9'd511;

  logic        entry_valid;
  logic        entry_clear;
  logic [8:0]  entry_word;
  logic [3:0]  entry_tot;

  logic        init_active;
  logic [8:0]  init_word;

  logic        issue_valid;
  logic        issue_clear;
  logic [8:0]  issue_word;
  logic [3:0]  issue_tot;

  logic        read_valid;
  logic        read_clear;
  logic [8:0]  read_word;
  logic [3:0]  read_tot;
  logic [31:0] read_data;

  logic        modify_valid;
  logic        modify_clear;
  logic [8:0]  modify_word;
  logic [3:0]  modify_tot;
  logic        use_recent;
  logic        use_older;
  logic [31:0] sram_data;

  logic        recent_valid;
  logic [8:0]  recent_word;
  logic [31:0] recent_data;
  logic [31:0] older_data;

  logic [31:0] base;
  logic        base_saturated;
  logic [11:0] count_next;
  logic [19:0] sum_next;
  logic [31:0] result;

  logic        write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  // Clear every word after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word   <= '0;
    end else if (init_active) begin
      init_word <= init_word + 9'd1;
      if (init_word == LAST_WORD) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // Accept one operation every cycle
  assign op_ready = !init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= op_valid && op_ready;
    end
  end

  always_ff @(posedge clk) begin
    entry_clear <= op_clear;
    entry_word  <= op_word;
    entry_tot   <= op_tot;
  end

  // Issue stage (I) drives the read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_clear <= entry_clear;
    issue_word  <= entry_word;
    issue_tot   <= entry_tot;
  end

  // Read stage (R) compares with the two older operations in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_clear <= issue_clear;
    read_word  <= issue_word;
    read_tot   <= issue_tot;
  end

  // Modify stage (M) takes the newest copy of the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      use_recent   <= 1'b0;
      use_older    <= 1'b0;
    end else begin
      modify_valid <= read_valid;
      use_recent   <= modify_valid && (modify_word == read_word);
      use_older    <= recent_valid && (recent_word == read_word);
    end
  end

  // Register the read data at the macro, since its clock-to-output leaves little of the period
  always_ff @(posedge clk) begin
    modify_clear <= read_clear;
    modify_word  <= read_word;
    modify_tot   <= read_tot;
    sram_data    <= read_data;
  end

  always_comb begin
    if (use_recent) begin
      base = recent_data;
    end else if (use_older) begin
      base = older_data;
    end else begin
      base = sram_data;
    end
  end

  // Stop the count at its maximum and freeze the sum with it
  assign base_saturated = (base[31:20] == COUNT_MAX);
  assign count_next     = base[31:20] + 12'd1;
  assign sum_next       = base[19:0] + 20'(modify_tot);

  always_comb begin
    if (modify_clear) begin
      result = '0;
    end else if (base_saturated) begin
      result = base;
    end else begin
      result = {count_next, sum_next};
    end
  end

  // Forwarding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_word <= modify_word;
    recent_data <= result;
    older_data  <= recent_data;
  end

  // Write port
  assign write_enable = modify_valid || init_active;
  assign write_addr   = init_active ? init_word : modify_word;
  assign write_data   = init_active ? '0 : result;

  assign sram_read_enable = issue_valid;
  assign sram_read_addr = issue_word;
  assign read_data = sram_read_data;
  assign sram_write_enable = write_enable;
  assign sram_write_addr = write_addr;
  assign sram_write_data = write_data;

  // Return the value that a read-and-clear found
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= modify_valid && modify_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid && modify_clear) begin
      rsp_data <= base;
    end
  end

  assign busy = init_active
             || entry_valid
             || issue_valid
             || read_valid
             || modify_valid
             || recent_valid
             || rsp_valid;

endmodule
