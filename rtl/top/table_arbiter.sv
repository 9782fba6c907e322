// Table port arbiter

module table_arbiter #(
  parameter int REQUESTERS = 1,
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [REQUESTERS-1:0]                 request_valid,
  input  logic [REQUESTERS-1:0][ADDR_WIDTH-1:0] request_addr,
  output logic [REQUESTERS-1:0]                 response_valid,
  output logic [DATA_WIDTH-1:0]                 response_data,

  input  logic                                  write_hold,
  input  logic                                  write_enable,
  input  logic [ADDR_WIDTH-1:0]                 write_addr,

  output logic                                  sram_select,
  output logic [ADDR_WIDTH-1:0]                 sram_addr,
  input  logic [DATA_WIDTH-1:0]                 sram_rdata
);

  logic [REQUESTERS-1:0]                 pending;
  logic [REQUESTERS-1:0][ADDR_WIDTH-1:0] pending_addr;
  logic [REQUESTERS-1:0]                 grant;
  logic [REQUESTERS-1:0]                 issued;
  logic [ADDR_WIDTH-1:0]                 grant_addr;

  // Hold each request until it is served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant) | request_valid;
    end
  end

  for (genvar index = 0; index < REQUESTERS; index++) begin : g_request
    always_ff @(posedge clk) begin
      if (request_valid[index]) begin
        pending_addr[index] <= request_addr[index];
      end
    end
  end

  // Choose a request unless the loader writes this copy
  if (REQUESTERS == 1) begin : g_single
    assign grant = pending & {REQUESTERS{!write_hold}};
  end else begin : g_pair
    logic last;

    // Alternate between the two requesters
    assign grant[0] = !write_hold && pending[0] && (!pending[1] || last);
    assign grant[1] = !write_hold && pending[1] && (!pending[0] || !last);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= 1'b1;
      end else if (grant[0]) begin
        last <= 1'b0;
      end else if (grant[1]) begin
        last <= 1'b1;
      end
    end
  end

  always_comb begin
    grant_addr = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      if (grant[index]) begin
        grant_addr = pending_addr[index];
      end
    end
  end

  // Drive the SRAM port
  assign sram_select = write_enable || (|grant);
  assign sram_addr = write_enable ? write_addr : grant_addr;

  // Capture the word and return it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      response_valid <= '0;
    end else begin
      issued <= grant;
      response_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (|issued) begin
      response_data <= sram_rdata;
    end
  end

endmodule
