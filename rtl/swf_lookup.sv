// Two-way address table shared by the four ingress parsers.
module swf_lookup (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // DESTINATION READS
  input  logic [3:0]       lookup_valid,
  input  logic [3:0][47:0] lookup_mac,
  input  logic [3:0][11:0] lookup_vid,
  output logic [3:0]       lookup_accept,
  output logic [3:0]       lookup_done,
  output logic [3:0][3:0]  lookup_mask,

  // LEARNING
  input  logic [3:0]       learn_valid,
  input  logic [3:0][47:0] learn_mac,
  input  logic [3:0][11:0] learn_vid,
  output logic [3:0]       learn_accept,

  // TABLE COMMANDS
  input  logic             table_valid,
  input  logic             table_write,
  input  logic             table_way,
  input  logic [7:0]       table_index,
  input  logic [63:0]      table_wdata,
  output logic             table_done,
  output logic [63:0]      table_rdata,

  // AGING
  input  logic [15:0]      age_period
);

  // TYPES
  typedef enum logic [2:0] {
    NONE          = 3'd0,
    DESTINATION   = 3'd1,
    LEARN         = 3'd2,
    COMMAND_READ  = 3'd3,
    COMMAND_WRITE = 3'd4,
    AGE           = 3'd5,
    WRITE_BACK    = 3'd6
  } operation_t;

  typedef struct packed {
    logic        valid;
    logic        recent;
    logic [1:0]  port;
    logic [59:0] key;      // VID in 59:48, MAC in 47:0
  } entry_t;

  // HELPERS
  // First request at or after the pointer
  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [1:0] winner;
    logic [1:0] port;
    winner = pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      port = pointer + 2'(offset);
      if (request[port]) begin
        winner = port;
      end
    end
    return winner;
  endfunction

  function automatic logic [7:0] table_hash(input logic [59:0] key);
    logic [7:0] hash;
    hash = {4'd0, key[59:56]} ^ key[55:48];
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      hash = hash ^ key[8*byte_index +: 8];
    end
    return hash;
  endfunction

  // STATE
  logic [1:0]  destination_pointer;
  logic [1:0]  learn_pointer;
  logic        maintenance_busy;    // learn, command or aging step not finished
  logic        write_back_pending;
  logic [1:0]  write_back_ways;
  logic [7:0]  maintenance_index;
  logic        age_request;
  logic [7:0]  age_index;
  logic [7:0]  age_prescale;
  logic [15:0] age_count;           // prescaler ticks to the next aging step
  logic        clearing;            // table being cleared after reset
  logic [7:0]  clear_index;

  // SELECT
  // Destination reads go first, so a write-back waits behind them and a port
  // never waits more than three cycles. Learning, commands and aging start only
  // once the previous one has written back, which keeps read-modify-write safe.
  logic        destination_request;
  logic        learn_request;
  logic        maintenance_free;
  logic        issue_write_back;
  logic        issue_learn;
  logic        issue_command;
  logic        issue_age;
  logic        issue_read;
  logic [1:0]  issue_write;
  logic [1:0]  destination_port;
  logic [1:0]  learn_port;
  logic [1:0]  issue_port;
  logic [59:0] issue_key;
  logic [7:0]  issue_index;
  operation_t  issue_operation;

  assign destination_request = |lookup_valid;
  assign learn_request = |learn_valid;
  assign maintenance_free = !destination_request && !maintenance_busy && !clearing;

  assign issue_write_back = !destination_request && write_back_pending;
  assign issue_learn = maintenance_free && learn_request;
  assign issue_command = maintenance_free && !learn_request && table_valid;
  assign issue_age = maintenance_free && !learn_request && !table_valid && age_request;

  assign destination_port = round_robin(lookup_valid, destination_pointer);
  assign learn_port = round_robin(learn_valid, learn_pointer);
  assign lookup_accept = destination_request ? 4'd1 << destination_port : 4'd0;
  assign learn_accept = issue_learn ? 4'd1 << learn_port : 4'd0;
  assign issue_port = destination_request ? destination_port : learn_port;

  always_comb begin
    issue_key = '0;
    for (int p = 0; p < 4; p++) begin
      issue_key = issue_key | ({60{lookup_accept[p]}} & {lookup_vid[p], lookup_mac[p]});
      issue_key = issue_key | ({60{learn_accept[p]}} & {learn_vid[p], learn_mac[p]});
    end
  end

  always_comb begin
    issue_index = table_hash(issue_key);
    if (clearing) begin
      issue_index = clear_index;
    end else if (issue_write_back) begin
      issue_index = maintenance_index;
    end else if (issue_command) begin
      issue_index = table_index;
    end else if (issue_age) begin
      issue_index = age_index;
    end
  end

  always_comb begin
    issue_operation = NONE;
    if (destination_request) begin
      issue_operation = DESTINATION;
    end else if (issue_write_back) begin
      issue_operation = WRITE_BACK;
    end else if (issue_learn) begin
      issue_operation = LEARN;
    end else if (issue_command) begin
      issue_operation = table_write ? COMMAND_WRITE : COMMAND_READ;
    end else if (issue_age) begin
      issue_operation = AGE;
    end
  end

  assign issue_read = !clearing && (destination_request || issue_learn || issue_age || (issue_command && !table_write));

  always_comb begin
    issue_write = '0;
    if (clearing) begin
      issue_write = 2'b11;
    end else if (issue_write_back) begin
      issue_write = write_back_ways;
    end else if (issue_command && table_write) begin
      issue_write[table_way] = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      destination_pointer <= '0;
      learn_pointer <= '0;
    end else begin
      if (destination_request) begin
        destination_pointer <= issue_port + 2'd1;
      end
      if (issue_learn) begin
        learn_pointer <= issue_port + 2'd1;
      end
    end
  end

  // PIPELINE
  operation_t  stage1_operation;
  operation_t  stage2_operation;
  operation_t  stage3_operation;
  logic [1:0]  stage1_port;
  logic [1:0]  stage2_port;
  logic [1:0]  stage3_port;
  logic [59:0] stage1_key;
  logic [59:0] stage2_key;
  logic [59:0] stage3_key;
  logic        stage1_blank;        // destination read answered as a miss while clearing
  logic        stage2_blank;
  logic        stage3_blank;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_operation <= NONE;
      stage2_operation <= NONE;
      stage3_operation <= NONE;
      stage1_port <= '0;
      stage2_port <= '0;
      stage3_port <= '0;
      stage1_key <= '0;
      stage2_key <= '0;
      stage3_key <= '0;
      stage1_blank <= 1'b0;
      stage2_blank <= 1'b0;
      stage3_blank <= 1'b0;
    end else begin
      stage1_operation <= issue_operation;
      stage2_operation <= stage1_operation;
      stage3_operation <= stage2_operation;
      stage1_port <= issue_port;
      stage2_port <= stage1_port;
      stage3_port <= stage2_port;
      stage1_key <= issue_key;
      stage2_key <= stage1_key;
      stage3_key <= stage2_key;
      stage1_blank <= clearing;
      stage2_blank <= stage1_blank;
      stage3_blank <= stage2_blank;
    end
  end

  // TABLE WAYS
  // Each way keeps its own pin registers, since the two macros sit at opposite
  // edges of the core. The read data enters a register with no logic in front,
  // because the macro output arrives late in the cycle.
  logic [1:0]       way_enable;
  logic [1:0]       way_read;
  logic [1:0]       way_write;
  logic [1:0][7:0]  way_address;
  logic [1:0][63:0] way_write_data;
  logic [1:0][63:0] way_read_data;
  entry_t [1:0]     way_entry;
  logic             write_data_load;

  assign write_data_load = clearing || (issue_command && table_write) || stage3_operation == LEARN || stage3_operation == AGE;

  for (genvar way = 0; way < 2; way++) begin : g_pins
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        way_enable[way] <= 1'b0;
        way_read[way] <= 1'b0;
        way_write[way] <= 1'b0;
        way_address[way] <= '0;
      end else begin
        way_enable[way] <= issue_read || issue_write[way];
        way_read[way] <= issue_read;
        way_write[way] <= issue_write[way];
        way_address[way] <= issue_index;
      end
    end

    // The write-back data waits here until the table is free. No command can
    // load it meanwhile, because commands wait for the write-back. The gate opens
    // on exactly the four loads below, so the last one needs no condition. It is
    // open in reset through clearing, which resets high.
    logic write_data_clock;

    swf_clock_gate u_write_data_gate (
      .clock       (clk_core),
      .enable      (write_data_load),
      .test_enable (scan_en),
      .gated_clock (write_data_clock)
    );

    always_ff @(posedge write_data_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        way_write_data[way] <= '0;
      end else if (clearing) begin
        way_write_data[way] <= '0;
      end else if (issue_command && table_write) begin
        way_write_data[way] <= table_wdata;
      end else if (stage3_operation == LEARN) begin
        way_write_data[way] <= {2'b11, stage3_port, stage3_key};
      end else begin
        way_write_data[way] <= {way_entry[way].recent, 1'b0, way_entry[way].port, way_entry[way].key};
      end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        way_entry[way] <= '0;
      end else begin
        way_entry[way] <= way_read_data[way];
      end
    end
  end

  swf_sram_256x64 u_way0 (
    .clock      (clk_core),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .read       (way_read[0]),
    .address    (way_address[0]),
    .write_data (way_write_data[0]),
    .read_data  (way_read_data[0])
  );

  swf_sram_256x64 u_way1 (
    .clock      (clk_core),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .read       (way_read[1]),
    .address    (way_address[1]),
    .write_data (way_write_data[1]),
    .read_data  (way_read_data[1])
  );

  // COMPARE
  logic [1:0] hit;
  logic [1:0] same_port;
  logic [1:0] entry_port;
  logic [3:0] ingress;
  logic [3:0] answer;
  logic       learn_write_back;
  logic [1:0] learn_ways;
  logic       age_write_back;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign hit[way] = !stage3_blank && way_entry[way].valid && way_entry[way].key == stage3_key;
    assign same_port[way] = way_entry[way].port == stage3_port;
  end

  assign entry_port = hit[0] ? way_entry[0].port : way_entry[1].port;
  assign ingress = 4'd1 << stage3_port;

  always_comb begin
    answer = ~ingress;
    if (|hit && !stage3_key[40]) begin
      answer = (4'd1 << entry_port) & ~ingress;
    end
  end

  // A hit keeps its way, a miss takes the first invalid way, then the first
  // way not used recently, then way 0.
  always_comb begin
    learn_write_back = 1'b1;
    learn_ways = 2'b01;
    if (hit[0]) begin
      learn_write_back = !same_port[0] || !way_entry[0].recent;
    end else if (hit[1]) begin
      learn_write_back = !same_port[1] || !way_entry[1].recent;
      learn_ways = 2'b10;
    end else if (way_entry[0].valid && !way_entry[1].valid) begin
      learn_ways = 2'b10;
    end else if (way_entry[0].valid && way_entry[0].recent && !way_entry[1].recent) begin
      learn_ways = 2'b10;
    end
  end

  assign age_write_back = way_entry[0].valid || way_entry[1].valid;

  // ANSWERS
  logic [3:0] destination_answer;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_done <= '0;
      destination_answer <= '0;
    end else begin
      lookup_done <= (stage3_operation == DESTINATION) ? ingress : 4'd0;
      if (stage3_operation == DESTINATION) begin
        destination_answer <= answer;
      end
    end
  end

  // One answer register serves every port, since it is only read with lookup_done.
  for (genvar p = 0; p < 4; p++) begin : g_mask
    assign lookup_mask[p] = destination_answer;
  end

  assign table_done = stage3_operation == COMMAND_READ || stage3_operation == COMMAND_WRITE;
  assign table_rdata = way_entry[table_way];

  // MAINTENANCE
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      maintenance_busy <= 1'b0;
      maintenance_index <= '0;
      write_back_pending <= 1'b0;
      write_back_ways <= '0;
    end else begin
      if (issue_learn || issue_command || issue_age) begin
        maintenance_busy <= 1'b1;
      end

      if (issue_learn || issue_age) begin
        maintenance_index <= issue_index;
      end

      if (table_done) begin
        maintenance_busy <= 1'b0;
      end

      if (stage3_operation == LEARN) begin
        maintenance_busy <= learn_write_back;
        write_back_pending <= learn_write_back;
        write_back_ways <= learn_ways;
      end

      if (stage3_operation == AGE) begin
        maintenance_busy <= age_write_back;
        write_back_pending <= age_write_back;
        write_back_ways <= {way_entry[1].valid, way_entry[0].valid};
      end

      if (issue_write_back) begin
        maintenance_busy <= 1'b0;
        write_back_pending <= 1'b0;
      end
    end
  end

  // CLEARING
  // The macros hold no reset state, so after a core reset both ways are written
  // with empty entries, one index a cycle, before any learning or command.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (&clear_index) begin
        clearing <= 1'b0;
      end
    end
  end

  // AGING
  // The countdown restarts at once when AGE_PERIOD is lowered below it, so a
  // new period never waits for the old one to run out.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      age_prescale <= '0;
      age_count <= '0;
      age_request <= 1'b0;
      age_index <= '0;
    end else begin
      age_prescale <= age_prescale + 8'd1;

      if (issue_age) begin
        age_request <= 1'b0;
        age_index <= age_index + 8'd1;
      end

      if (age_period == 16'd0) begin
        age_count <= '0;
        age_request <= 1'b0;
      end else if (&age_prescale) begin
        if (age_count <= 16'd1 || age_count > age_period) begin
          age_count <= age_period;
          age_request <= 1'b1;
        end else begin
          age_count <= age_count - 16'd1;
        end
      end
    end
  end

endmodule
