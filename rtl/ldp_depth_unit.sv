// Depth unit of one camera

module ldp_depth_unit
  import ldp_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        req_valid,
  output logic [LANES-1:0]        req_ready,
  input  logic [UREQ_W*LANES-1:0] req,

  input  logic                    flush_valid,
  output logic                    flush_ready,
  input  logic [6:0]              flush_address,
  output logic [127:0]            flush_data,
  output logic                    flush_data_valid,

  output logic                    retire_valid,
  output logic                    retire_slot,
  output logic [15:0]             written_count,
  input  logic                    written_clear,

  output logic                    clear_done,
  output logic                    busy
);

  logic gclk;

  // Bank clear
  logic       clearing;
  logic [6:0] clear_address;

  // G+1: granted update or flush read
  logic        read_valid;
  logic        read_flush;
  logic        read_bank;
  logic [6:0]  read_address;
  logic [1:0]  read_lane;
  logic [15:0] read_depth;
  logic        read_slot;

  // G+2: read register and the update
  logic        merge_valid;
  logic        merge_flush;
  logic        merge_bank;
  logic [6:0]  merge_address;
  logic [1:0]  merge_lane;
  logic [15:0] merge_depth;
  logic        merge_slot;
  logic [63:0] merge_read;
  logic [63:0] merge_upper;

  // G+3: merged register
  logic        write_valid;
  logic        write_flush;
  logic        write_bank;
  logic [6:0]  write_address;
  logic        write_slot;
  logic [63:0] write_word;

  // G+4: word written in the cycle before
  logic        written_valid;
  logic        written_bank;
  logic [6:0]  written_address;
  logic [63:0] written_word;

  // Bank ports
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [6:0]  bank_address [2];
  logic [63:0] bank_read [2];

  // Gate the clock when nothing is held or asked for. Reset opens the gate
  // so that the synchronous reset takes effect.
  logic clock_enable;

  assign clock_enable = rst | clearing | (|req_valid) | flush_valid | written_clear
                      | read_valid | merge_valid | write_valid;

  ldp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Write ones into both banks after reset
  always_ff @(posedge gclk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // G: arbitrate
  logic [LANES-1:0] req_bank;
  logic [1:0]       bank_writing;
  logic             flush_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    assign req_bank[lane] = req[UREQ_W*lane + REQ_BANK];
  end

  assign bank_writing[0] = write_valid & (write_flush | ~write_bank);
  assign bank_writing[1] = write_valid & (write_flush | write_bank);

  ldp_depth_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk          (gclk),
    .rst          (rst),
    .allow        (~clearing),
    .req_valid    (req_valid),
    .req_bank     (req_bank),
    .bank_writing (bank_writing),
    .flush_valid  (flush_valid),
    .grant        (req_ready),
    .flush_grant  (flush_grant)
  );

  assign flush_ready = flush_grant;

  // G: select the granted request
  logic [UREQ_W-1:0] granted;

  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_ready[lane]) begin
        granted = req[UREQ_W*lane +: UREQ_W];
      end
    end
  end

  // G: drive the bank ports. The arbiter never reads a bank that writes.
  logic [6:0] grant_address;

  assign grant_address = flush_grant ? flush_address : granted[REQ_ADDRESS_LO +: 7];

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic reading;

    assign reading = flush_grant | ((|req_ready) & (granted[REQ_BANK] == bank));
    assign bank_we[bank] = clearing | bank_writing[bank];
    assign bank_ce[bank] = bank_we[bank] | reading;

    always_comb begin
      if (clearing) begin
        bank_address[bank] = clear_address;
      end else if (bank_writing[bank]) begin
        bank_address[bank] = write_address;
      end else begin
        bank_address[bank] = grant_address;
      end
    end
  end

  // The merged register resets to ones, so the bank clear writes ones
  ldp_zbuf_ram u_bank_0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .address    (bank_address[0]),
    .write_data (write_word),
    .read_data  (bank_read[0])
  );

  ldp_zbuf_ram u_bank_1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .address    (bank_address[1]),
    .write_data (write_word),
    .read_data  (bank_read[1])
  );

  // G -> G+1
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (|req_ready) | flush_grant;
    end
  end

  always_ff @(posedge gclk) begin
    read_flush <= flush_grant;
    read_bank <= granted[REQ_BANK];
    read_address <= grant_address;
    read_lane <= granted[REQ_LANE_LO +: 2];
    read_depth <= granted[REQ_DEPTH_LO +: 16];
    read_slot <= granted[REQ_SLOT];
  end

  // G+1: select the bank into the read register, nothing else in this cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    merge_flush <= read_flush;
    merge_bank <= read_bank;
    merge_address <= read_address;
    merge_lane <= read_lane;
    merge_depth <= read_depth;
    merge_slot <= read_slot;
    merge_read <= (read_bank & ~read_flush) ? bank_read[1] : bank_read[0];
    if (read_flush) begin
      merge_upper <= bank_read[1];
    end
  end

  assign flush_data = {merge_upper, merge_read};
  assign flush_data_valid = merge_valid & merge_flush;

  // G+2: take the youngest matching merged word in place of the read, then merge
  logic        hit_write;
  logic        hit_written;
  logic [63:0] old_word;
  logic [63:0] merged;

  assign hit_write = write_valid & ~write_flush & (write_bank == merge_bank) & (write_address == merge_address);
  assign hit_written = written_valid & (written_bank == merge_bank) & (written_address == merge_address);

  always_comb begin
    if (hit_write) begin
      old_word = write_word;
    end else if (hit_written) begin
      old_word = written_word;
    end else begin
      old_word = merge_read;
    end
  end

  ldp_depth_merge u_merge (
    .word   (old_word),
    .lane   (merge_lane),
    .depth  (merge_depth),
    .merged (merged)
  );

  // G+2 -> G+3
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_word <= {64{1'b1}};
    end else begin
      write_valid <= merge_valid;
      if (merge_valid) begin
        write_word <= merged | {64{merge_flush}};
      end
    end
  end

  always_ff @(posedge gclk) begin
    write_flush <= merge_flush;
    write_bank <= merge_bank;
    write_address <= merge_address;
    write_slot <= merge_slot;
  end

  // G+3: keep the written word for the update two behind
  always_ff @(posedge gclk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid & ~write_flush;
    end
  end

  always_ff @(posedge gclk) begin
    written_bank <= write_bank;
    written_address <= write_address;
    written_word <= write_word;
  end

  // Retire at the write
  assign retire_valid = write_valid & ~write_flush;
  assign retire_slot = write_slot;

  // Count the updates written into the band
  always_ff @(posedge gclk) begin
    if (rst) begin
      written_count <= 16'd0;
    end else if (written_clear) begin
      written_count <= {15'd0, retire_valid};
    end else if (retire_valid & (written_count != 16'hFFFF)) begin
      written_count <= written_count + 16'd1;
    end
  end

  assign busy = clearing | (|req_valid) | read_valid | merge_valid | write_valid;

endmodule
