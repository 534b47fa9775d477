module core_access (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            request,
  input  logic [15:2]     request_address,
  input  logic            request_write,
  input  logic [31:0]     request_data,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,
  input  logic            running,
  output logic            memory_hold,
  output logic [7:0]      memory_access,
  output logic            memory_write,
  output logic [7:0]      memory_line,
  output logic [1:0]      memory_word,
  output logic [31:0]     memory_data,
  input  logic [7:0][31:0] memory_read_word,
  output logic            config_access,
  output logic [2:0]      config_lane,
  output logic            config_write,
  output logic [7:0]      config_address,
  output logic [23:0]     config_data,
  input  logic [23:0]     config_read_data,
  output logic            register_write,
  output logic [9:0]      register_index,
  output logic [8:0]      register_data,
  input  logic [31:0]     register_read_data
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    BUSY,
    RESPOND
  } state_t;

  state_t      state;
  logic [1:0]  count;
  logic        request_seen;
  logic        capture;
  logic        capture_clk;
  logic        response_clk;
  logic [15:2] address;
  logic        write;
  logic [31:0] data;
  logic        memory_region;
  logic        lane_region;
  logic        cluster_region;
  logic        state_entry;
  logic        length_invalid;
  logic        error;
  logic [2:0]  lane;
  logic        waiting;
  logic        finish;
  logic        decode_error;
  logic [31:0] read_value;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // captured request, stable for the whole access
  assign capture = state == IDLE && request_seen;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= request_address;
    write <= request_write;
    data <= request_data;
  end

  // decode
  assign memory_region = !address[15];
  assign lane_region = address[15:12] == 4'h8;
  assign cluster_region = address[15:12] == 4'h9;
  assign state_entry = lane_region && address[8:7] == 2'b00;
  assign length_invalid = cluster_region && write && address[11:2] == 10'd1 && (data == '0 || data > 32'd256);
  assign error = ((memory_region || state_entry) && running) || length_invalid;
  assign lane = memory_region ? address[14:12] : address[11:9];

  // program memories
  assign memory_access = state == DECODE && memory_region && !error ? 8'd1 << lane : '0;
  assign memory_write = write;
  assign memory_line = address[11:4];
  assign memory_word = address[3:2];
  assign memory_data = data;
  assign memory_hold = state == BUSY && memory_region && write && count != 2'd0;

  // configuration bus
  assign config_access = state == DECODE && lane_region && !error;
  assign config_lane = lane;
  assign config_write = write;
  assign config_address = {1'b0, address[8:2]};
  assign config_data = data[23:0];

  // cluster registers
  assign register_write = state == DECODE && cluster_region && write && !error;
  assign register_index = address[11:2];
  assign register_data = data[8:0];

  // memory and lane accesses wait, cluster registers and errors end in DECODE. A lane write is acknowledged
  // only after it has reached its register: rst_n clears the configuration pipeline's valid bits, so an
  // acknowledge that went out earlier could be followed by a reset that drops the write
  assign waiting = !error && (memory_region || lane_region);
  assign finish = (state == DECODE && !waiting) || (state == BUSY && count == 2'd0);
  assign decode_error = state == DECODE && error;

  always_comb begin
    read_value = register_read_data;
    if (memory_region) begin
      read_value = memory_read_word[lane];
    end else if (lane_region) begin
      read_value = {{8{config_read_data[23]}}, config_read_data};
    end
  end

  // the core ignores a request left high across its own reset until it has seen it low.
  // a request that falls while it is served was abandoned by hresetn and gets no acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE, BUSY: begin
          if (finish && request_seen) begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end else if (finish) begin
            state <= IDLE;
          end else begin
            state <= BUSY;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // memory accesses finish 3 cycles after DECODE, lane accesses 4: a lane write reaches its register on the
  // 4th edge after DECODE (config_bus, lane_config's request and access stages, then the register)
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      count <= memory_region ? 2'd2 : 2'd3;
    end else if (count != 2'd0) begin
      count <= count - 2'd1;
    end
  end

  // response, held for the hclk side
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= decode_error;
    response_data <= write || decode_error ? '0 : read_value;
  end

endmodule
