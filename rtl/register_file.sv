// ============================================================================
// register_file.sv
// Register map, top counters and configuration bus
// ============================================================================

module register_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_address,
  input  logic [31:0]     access_wdata,
  output logic            access_done,
  output logic [31:0]     access_rdata,
  output logic            access_error,
  input  logic [3:0][2:0] drop_count,
  input  logic [3:0]      report_valid,
  input  logic [3:0]      partition_busy,
  input  logic [3:0]      shard_busy,
  output logic [3:0]      config_valid,
  output logic [3:0]      config_write,
  output logic [3:0][5:0] config_addr,
  output logic [3:0][31:0] config_wdata,
  input  logic [3:0][31:0] config_rdata
);

  logic             config_hit;
  logic             counter_hit;
  logic             drops_hit;
  logic             reports_hit;
  logic             status_hit;
  logic             address_error;
  logic [1:0]       counter_partition;
  logic [5:0]       bus_address;
  logic [3:0]       partition_target;
  logic [31:0]      top_read_value;
  logic [3:0]       drops_write;
  logic [3:0]       reports_write;
  logic [3:0][31:0] drops;
  logic [3:0][31:0] reports;
  logic [3:0][2:0]  drop_increment;
  logic [3:0]       report_increment;
  logic             status_busy;

  logic             read_pending;
  logic             read_from_partition;
  logic [1:0]       read_partition;
  logic [31:0]      read_value;
  logic             read_error;
  logic             flight_pending;
  logic             flight_from_partition;
  logic [1:0]       flight_partition;
  logic [31:0]      flight_value;
  logic             flight_error;
  logic             done_pending;
  logic             done_from_partition;
  logic [1:0]       done_partition;
  logic [31:0]      done_value;
  logic             done_error;

  // Address decode (word address)
  assign config_hit = (access_address[9:3] == 7'd0) & (access_address[2:0] != 3'd3);
  assign counter_hit = (access_address[9:6] == 4'b0001) & (access_address[3:0] < 4'd6);
  assign drops_hit = (access_address[9:2] == 8'h20);
  assign reports_hit = (access_address[9:2] == 8'h21);
  assign status_hit = (access_address == 10'h0C0);
  assign address_error = ~(config_hit | counter_hit | drops_hit | reports_hit | status_hit);
  assign counter_partition = access_address[5:4];
  assign bus_address = config_hit ? access_address[5:0] : {2'b01, access_address[3:0]};

  // Configuration writes go to every partition, reads to partition 0 only
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partition_target[p] = (config_hit & (access_write | (p == 0)))
                          | (counter_hit & (counter_partition == 2'(p)));
    end
  end

  // Configuration bus
  // Two register stages: the first at the register file, the second beside
  // its partition, so that the flight across the partition column and the
  // partition's decode each take a cycle of their own.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic        bus_clk;
    logic        request_held;
    logic        write_held;
    logic [5:0]  address_held;
    logic [31:0] wdata_held;
    logic        near_clk;
    logic        near_valid;
    logic        near_write;
    logic [5:0]  near_address;
    logic [31:0] near_wdata;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_held <= 1'b0;
        near_valid <= 1'b0;
      end else begin
        request_held <= access_valid & partition_target[p];
        near_valid <= request_held;
      end
    end

    clock_gate bus_gate (
      .clk         (clk),
      .enable      (access_valid & partition_target[p]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      write_held <= access_write;
      address_held <= bus_address;
      wdata_held <= access_wdata;
    end

    clock_gate near_gate (
      .clk         (clk),
      .enable      (request_held),
      .test_enable (scan_en),
      .gated_clk   (near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_write <= write_held;
      near_address <= address_held;
      near_wdata <= wdata_held;
    end

    assign config_valid[p] = near_valid;
    assign config_write[p] = near_write;
    assign config_addr[p] = near_address;
    assign config_wdata[p] = near_wdata;
  end

  // Top counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_increment <= '0;
      report_increment <= '0;
    end else begin
      drop_increment <= drop_count;
      report_increment <= report_valid;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        drops_clk;
    logic        reports_clk;
    logic [31:0] drops_count;
    logic [31:0] reports_count;

    assign drops_write[i] = access_valid & access_write & drops_hit & (access_address[1:0] == 2'(i));
    assign reports_write[i] = access_valid & access_write & reports_hit & (access_address[1:0] == 2'(i));

    clock_gate drops_gate (
      .clk         (clk),
      .enable      (drops_write[i] | (drop_increment[i] != 3'd0) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (drops_clk)
    );

    // A write wins over an increment in the same cycle
    always_ff @(posedge drops_clk) begin
      if (!rst_n) begin
        drops_count <= 32'd0;
      end else if (drops_write[i]) begin
        drops_count <= access_wdata;
      end else begin
        drops_count <= drops_count + 32'(drop_increment[i]);
      end
    end

    assign drops[i] = drops_count;

    clock_gate reports_gate (
      .clk         (clk),
      .enable      (reports_write[i] | report_increment[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (reports_clk)
    );

    always_ff @(posedge reports_clk) begin
      if (!rst_n) begin
        reports_count <= 32'd0;
      end else if (reports_write[i]) begin
        reports_count <= access_wdata;
      end else begin
        reports_count <= reports_count + 32'(report_increment[i]);
      end
    end

    assign reports[i] = reports_count;
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b1;
    end else begin
      status_busy <= (|partition_busy) | (|shard_busy);
    end
  end

  // Top register read
  always_comb begin
    top_read_value = 32'd0;
    if (!access_write) begin
      if (drops_hit) begin
        top_read_value = drops[access_address[1:0]];
      end else if (reports_hit) begin
        top_read_value = reports[access_address[1:0]];
      end else if (status_hit) begin
        top_read_value = {31'd0, status_busy};
      end
    end
  end

  // Response pipeline, matched to the partition read latency: the request
  // is two stages on the configuration bus, and the partition loads its read
  // data at the edge that ends the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      flight_pending <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      read_pending <= access_valid;
      flight_pending <= read_pending;
      done_pending <= flight_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_from_partition <= (config_hit | counter_hit) & ~access_write;
      read_partition <= config_hit ? 2'd0 : counter_partition;
      read_value <= top_read_value;
      read_error <= address_error;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      flight_from_partition <= read_from_partition;
      flight_partition <= read_partition;
      flight_value <= read_value;
      flight_error <= read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_pending) begin
      done_from_partition <= flight_from_partition;
      done_partition <= flight_partition;
      done_value <= flight_value;
      done_error <= flight_error;
    end
  end

  assign access_done = done_pending;
  assign access_rdata = done_from_partition ? config_rdata[done_partition] : done_value;
  assign access_error = done_error;

endmodule
