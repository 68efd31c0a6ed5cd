  localparam int      LINE_PORTS = 3;
  localparam realtime RX_PERIOD = 7.999ns;
  localparam realtime DRIVE_DELAY = 1ns;

  // REGISTERS
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_SAF_LIMIT = 12'h018;
  localparam logic [11:0] REG_MAX_FRAME = 12'h020;
  localparam logic [11:0] REG_BYTE_TIME = 12'h024;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h040;
  localparam logic [11:0] REG_TABLE_LOW = 12'h044;
  localparam logic [11:0] REG_TABLE_HIGH = 12'h048;
  localparam logic [11:0] REG_TABLE_COMMAND = 12'h04c;
  localparam logic [11:0] REG_GATE_CONTROL = 12'h080;
  localparam logic [11:0] REG_GATE_ENTRY = 12'h100;
  localparam logic [11:0] REG_COUNTER = 12'h200;
  localparam int          CUT_THROUGH = 3;
  localparam int          STORED = 4;
  localparam int          STOMPS = 5;
  localparam int          DISCARDS = 6;

  // CLOCKS
  realtime core_period;
  realtime tx_period;
  logic    clk_core = 1'b0;
  logic    clk_cfg = 1'b0;
  logic    rx_clk [LINE_PORTS] = '{1'b0, 1'b0, 1'b0};
  logic    tx_clk = 1'b0;
  bit      clocks_go;

  // tx_clk runs 100 ppm slow unless the run gives +tx_ppm, so that a host frame paced too fast
  // gains on the line as much as the specification allows.
  initial begin
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      $display("FAIL no core period: the run gives +period_ns");
      $finish;
    end
    core_period = value * 1ns;
    if (!$value$plusargs("tx_ppm=%f", value))
      value = -100.0;
    tx_period = 8ns / (1.0 + value * 1.0e-6);
    clocks_go = 1'b1;
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
      if (clk_core)
        clk_cfg = ~clk_cfg;
    end
  end

  for (genvar n = 0; n < LINE_PORTS; n++) begin : g_rx_clock
    initial begin
      wait (clocks_go);
      #(1.3ns * (n + 1));
      forever #(RX_PERIOD / 2) rx_clk[n] = ~rx_clk[n];
    end
  end

  initial begin
    wait (clocks_go);
    #2.9ns;
    forever #(tx_period / 2) tx_clk = ~tx_clk;
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cycle_start = 1'b0;
  logic [7:0]  scan_out;
  logic [7:0]  rx_data [LINE_PORTS] = '{8'd0, 8'd0, 8'd0};
  logic        rx_valid [LINE_PORTS] = '{1'b0, 1'b0, 1'b0};
  logic        rx_start [LINE_PORTS] = '{1'b0, 1'b0, 1'b0};
  logic        rx_end [LINE_PORTS] = '{1'b0, 1'b0, 1'b0};
  logic        rx_error [LINE_PORTS] = '{1'b0, 1'b0, 1'b0};
  logic [7:0]  tx_data [LINE_PORTS];
  logic        tx_valid [LINE_PORTS];
  logic        tx_start [LINE_PORTS];
  logic        tx_end [LINE_PORTS];
  logic        tx_error [LINE_PORTS];
  logic [31:0] host_in_tdata = '0;
  logic [3:0]  host_in_tkeep = '0;
  logic        host_in_tlast = 1'b0;
  logic        host_in_tvalid = 1'b0;
  logic        host_in_tready;
  logic [31:0] host_out_tdata;
  logic [3:0]  host_out_tkeep;
  logic        host_out_tlast, host_out_tuser, host_out_tvalid;
  logic [11:0] cfg_awaddr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_bready = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_rready = 1'b0;
  logic        cfg_awready, cfg_wready, cfg_arready;
  logic [1:0]  cfg_bresp, cfg_rresp;
  logic        cfg_bvalid, cfg_rvalid;
  logic [31:0] cfg_rdata;

  swf_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .cycle_start     (cycle_start),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .rx_clk0         (rx_clk[0]),
    .rx0_data        (rx_data[0]),
    .rx0_valid       (rx_valid[0]),
    .rx0_start       (rx_start[0]),
    .rx0_end         (rx_end[0]),
    .rx0_error       (rx_error[0]),
    .tx0_data        (tx_data[0]),
    .tx0_valid       (tx_valid[0]),
    .tx0_start       (tx_start[0]),
    .tx0_end         (tx_end[0]),
    .tx0_error       (tx_error[0]),
    .rx_clk1         (rx_clk[1]),
    .rx1_data        (rx_data[1]),
    .rx1_valid       (rx_valid[1]),
    .rx1_start       (rx_start[1]),
    .rx1_end         (rx_end[1]),
    .rx1_error       (rx_error[1]),
    .tx1_data        (tx_data[1]),
    .tx1_valid       (tx_valid[1]),
    .tx1_start       (tx_start[1]),
    .tx1_end         (tx_end[1]),
    .tx1_error       (tx_error[1]),
    .tx_clk          (tx_clk),
    .rx_clk2         (rx_clk[2]),
    .rx2_data        (rx_data[2]),
    .rx2_valid       (rx_valid[2]),
    .rx2_start       (rx_start[2]),
    .rx2_end         (rx_end[2]),
    .rx2_error       (rx_error[2]),
    .tx2_data        (tx_data[2]),
    .tx2_valid       (tx_valid[2]),
    .tx2_start       (tx_start[2]),
    .tx2_end         (tx_end[2]),
    .tx2_error       (tx_error[2]),
    .host_in_tdata   (host_in_tdata),
    .host_in_tkeep   (host_in_tkeep),
    .host_in_tlast   (host_in_tlast),
    .host_in_tuser   (1'b0),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tuser  (host_out_tuser),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (1'b1),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (4'hf),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready)
  );

  // FAILURES
  int failures;

  task automatic fail(string what);
    failures++;
    if (failures <= 20)
      $display("FAIL at %0.2f ns: %s", $realtime, what);
  endtask

  // RESET
  // Both resets are held for 20 core cycles or more, released together, and the address table
  // then takes 256 core cycles to clear.
  task automatic core_reset(int longer = 0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (20 + longer) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (300) @(posedge clk_core);
  endtask

  // CONTROL PORT
  realtime write_accepted;   // address and data both taken
  realtime write_answered;   // response seen

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    @(posedge clk_cfg);
    cfg_awaddr <= #(DRIVE_DELAY) address;
    cfg_wdata <= #(DRIVE_DELAY) data;
    cfg_awvalid <= #(DRIVE_DELAY) 1'b1;
    cfg_wvalid <= #(DRIVE_DELAY) 1'b1;
    cfg_bready <= #(DRIVE_DELAY) 1'b1;
    for (cycles = 0; cycles < 1000; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready === 1'b1) begin
        address_done = 1'b1;
        cfg_awvalid <= #(DRIVE_DELAY) 1'b0;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        data_done = 1'b1;
        cfg_wvalid <= #(DRIVE_DELAY) 1'b0;
      end
      if (address_done && data_done)
        break;
    end
    write_accepted = $realtime;
    for (; cycles < 1000; cycles++) begin
      if (cfg_bvalid === 1'b1)
        break;
      @(posedge clk_cfg);
    end
    write_answered = $realtime;
    cfg_bready <= #(DRIVE_DELAY) 1'b0;
    if (cycles >= 1000)
      fail($sformatf("write of 0x%03h got no answer", address));
    else if (cfg_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h answered %b", address, cfg_bresp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(posedge clk_cfg);
    cfg_araddr <= #(DRIVE_DELAY) address;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b1;
    cfg_rready <= #(DRIVE_DELAY) 1'b1;
    for (cycles = 0; cycles < 1000; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_arvalid && cfg_arready === 1'b1)
        cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
      if (cfg_rvalid === 1'b1)
        break;
    end
    data = cfg_rdata;
    cfg_arvalid <= #(DRIVE_DELAY) 1'b0;
    cfg_rready <= #(DRIVE_DELAY) 1'b0;
    if (cycles >= 1000)
      fail($sformatf("read of 0x%03h got no answer", address));
    else if (cfg_rresp !== 2'b00)
      fail($sformatf("read of 0x%03h answered %b", address, cfg_rresp));
  endtask

  task automatic read_counter(int port, int counter, output int value);
    logic [31:0] data;
    reg_read(REG_COUNTER + 12'(32 * port + 4 * counter), data);
    value = int'(data);
  endtask

  // ADDRESS TABLE
  // Station N sits behind port N with VID 1, the default VID of every port.
  function automatic logic [47:0] station(int port);
    return {8'h02, 8'h00, 8'h00, 8'h5a, 8'(port), 8'h01};
  endfunction

  task automatic place_station(int port);
    logic [47:0] mac;
    logic [11:0] vid;
    logic [7:0]  index;
    logic [63:0] entry;
    mac = station(port);
    vid = 12'd1;
    index = mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0] ^ vid[7:0] ^ {4'd0, vid[11:8]};
    entry = {1'b1, 1'b1, 2'(port), vid, mac};
    reg_write(REG_TABLE_INDEX, {23'd0, 1'b0, index});
    reg_write(REG_TABLE_LOW, entry[31:0]);
    reg_write(REG_TABLE_HIGH, entry[63:32]);
    reg_write(REG_TABLE_COMMAND, 32'd2);
  endtask

  // FRAMES
  // Bytes 6 to 11 carry the frame's number, so a frame on the wire names itself. The payload
  // steps by 131 a byte and shifts every 256 bytes, so a lost or repeated word always shows.
  function automatic void fill_frame(ref logic [7:0] data [], input int id, input int length,
                                     input logic [47:0] destination, input logic [47:0] source);
    data = new[length];
    foreach (data[k]) begin
      if (k < 6)
        data[k] = destination[8 * (5 - k) +: 8];
      else if (k < 12)
        data[k] = source[8 * (11 - k) +: 8];
      else if (k == 12)
        data[k] = 8'h88;
      else if (k == 13)
        data[k] = 8'hb5;
      else if (k == 14)
        data[k] = 8'(id);
      else
        data[k] = 8'(k * 131 + (k >> 8) * 17 + id * 29);
    end
  endfunction

  // HOST DRIVER
  // tvalid stays high from the first transfer to tlast. The times of transfer 16 (byte 64) and
  // of the last one give the pace, and ready_low counts the cycles in which ready held it off.
  realtime host_first;
  realtime host_byte_64;
  realtime host_last;
  int      host_ready_low;

  task automatic host_send(logic [7:0] data []);
    int words;
    words = (data.size() + 3) / 4;
    host_ready_low = 0;
    @(posedge clk_core);
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 4; b++)
        host_in_tdata[8 * b +: 8] <= #(DRIVE_DELAY) (4 * w + b < data.size()) ? data[4 * w + b] : 8'h00;
      host_in_tkeep <= #(DRIVE_DELAY) (w == words - 1) ? 4'((1 << (data.size() - 4 * w)) - 1) : 4'hf;
      host_in_tlast <= #(DRIVE_DELAY) (w == words - 1);
      host_in_tvalid <= #(DRIVE_DELAY) 1'b1;
      @(posedge clk_core);
      while (host_in_tready !== 1'b1) begin
        host_ready_low++;
        @(posedge clk_core);
      end
      if (w == 0)
        host_first = $realtime;
      if (w == 16)
        host_byte_64 = $realtime;
    end
    host_last = $realtime;
    host_in_tvalid <= #(DRIVE_DELAY) 1'b0;
    host_in_tlast <= #(DRIVE_DELAY) 1'b0;
  endtask

  // LINE RECEIVE DRIVER
  realtime rx_byte_15 [LINE_PORTS];

  task automatic rx_send(int n, logic [7:0] data [], bit error = 1'b0);
    foreach (data[k]) begin
      @(posedge rx_clk[n]);
      rx_data[n] <= #(DRIVE_DELAY) data[k];
      rx_valid[n] <= #(DRIVE_DELAY) 1'b1;
      rx_start[n] <= #(DRIVE_DELAY) k == 0;
      rx_end[n] <= #(DRIVE_DELAY) k == data.size() - 1;
      rx_error[n] <= #(DRIVE_DELAY) error && k == data.size() - 1;
      if (k == 15)
        rx_byte_15[n] = $realtime;
    end
    @(posedge rx_clk[n]);
    rx_valid[n] <= #(DRIVE_DELAY) 1'b0;
    rx_start[n] <= #(DRIVE_DELAY) 1'b0;
    rx_end[n] <= #(DRIVE_DELAY) 1'b0;
    rx_error[n] <= #(DRIVE_DELAY) 1'b0;
  endtask

  // LINE TRANSMIT MONITOR
  // The pins are read in the middle of each tx_clk cycle. A frame runs from txN_start to txN_end
  // and is kept whole with the times of its first and last byte.
  typedef struct {
    logic [7:0] data [$];
    bit         error;
    realtime    first;
    realtime    last;
  } sent_t;

  sent_t      sent [LINE_PORTS][$];
  bit         open [LINE_PORTS];
  logic [7:0] gathered [LINE_PORTS][$];
  realtime    gathered_first [LINE_PORTS];
  int         starts [LINE_PORTS];
  int         ends [LINE_PORTS];

  for (genvar n = 0; n < LINE_PORTS; n++) begin : g_monitor
    always @(negedge tx_clk) begin
      if (rst_core_n !== 1'b1) begin
        open[n] = 1'b0;
      end else if ($isunknown({tx_valid[n], tx_start[n], tx_end[n], tx_error[n]})) begin
        fail($sformatf("tx%0d pins unknown", n));
      end else if (!tx_valid[n]) begin
        if (tx_start[n] || tx_end[n] || tx_error[n])
          fail($sformatf("tx%0d flags without txN_valid", n));
        if (open[n])
          fail($sformatf("tx%0d: txN_valid fell inside a frame after %0d bytes", n, gathered[n].size()));
        open[n] = 1'b0;
      end else begin
        if (tx_start[n]) begin
          starts[n]++;
          if (open[n])
            fail($sformatf("tx%0d: txN_start inside a frame", n));
          open[n] = 1'b1;
          gathered[n].delete();
          gathered_first[n] = $realtime;
        end else if (!open[n]) begin
          fail($sformatf("tx%0d: a byte outside a frame", n));
        end
        if (tx_error[n] && !tx_end[n])
          fail($sformatf("tx%0d: txN_error without txN_end", n));
        gathered[n].push_back(tx_data[n]);
        if (tx_end[n] && open[n]) begin
          sent_t frame;
          ends[n]++;
          frame.data = gathered[n];
          frame.error = tx_error[n];
          frame.first = gathered_first[n];
          frame.last = $realtime;
          sent[n].push_back(frame);
          open[n] = 1'b0;
        end
      end
    end
  end

  // Compares a frame that left with the bytes sent, and names what differs.
  function automatic string difference(sent_t frame, logic [7:0] data []);
    if (frame.data.size() != data.size())
      return $sformatf("%0d of %0d bytes", frame.data.size(), data.size());
    foreach (data[k]) begin
      if (frame.data[k] !== data[k])
        return $sformatf("byte %0d is 8'h%h, not 8'h%h", k, frame.data[k], data[k]);
    end
    return "";
  endfunction
