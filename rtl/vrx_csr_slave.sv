// AXI4-Lite slave on ctl_clk. It takes one access at a time, and a write
// before a read when both wait, with AW and W in either order. ID, STATUS,
// CONFIG, SCRATCH and unmapped addresses are answered here in the next cycle.
// Every other access goes to the core side over a four-phase request and
// acknowledge pair, and its address and data stay in flops until the answer.
module vrx_csr_slave #(
  parameter int CACHE_ENTRIES = 12
) (
  input  logic        ctl_clk,
  input  logic        ctl_reset,
  input  logic        scan_en,
  input  logic        init_done,

  // Address bits [1:0] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] csr_awaddr,
  input  logic [15:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // request to the core side
  output logic        request,
  output logic [13:2] address,
  output logic        write,
  output logic [31:0] write_data,
  output logic [3:0]  strobe,
  input  logic        acknowledge,
  input  logic        core_busy,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5652_5801;

  logic [15:2] held_address;
  logic        have_address;
  logic        have_data;
  logic        have_read;
  logic        write_held;
  logic        access_held;
  logic        open;
  logic        write_open;
  logic        ready_status;
  logic        global_page;
  logic [5:0]  word;
  logic        select_id;
  logic        select_status;
  logic        select_config;
  logic        select_scratch;
  logic        select_doorbell;
  logic        select_counter;
  logic        select_queue;
  logic        crossed;
  logic        unmapped;
  logic        respond;
  logic        write_response;
  logic        read_response;
  logic [31:0] local_read_data;
  logic [31:0] response_data;
  logic [31:0] scratch;
  logic        scratch_write;
  logic        scratch_clk;
  logic        address_clk;
  logic        data_clk;
  logic        write_port_clk;
  logic        read_port_clk;
  logic        write_error;
  logic        read_error;

  // Address decode
  assign global_page     = held_address[15:8] == 8'h00;
  assign word            = held_address[7:2];
  assign select_id       = global_page & (word == 6'd0);
  assign select_status   = global_page & (word == 6'd1);
  assign select_config   = global_page & (word == 6'd2);
  assign select_scratch  = global_page & (word == 6'd3);
  assign select_doorbell = global_page & (word == 6'd4);
  assign select_counter  = global_page & (word[5:3] == 3'b001);
  assign select_queue    = (held_address[15:14] == 2'b00) & (held_address[13] ^ held_address[12]);
  assign crossed         = select_doorbell | select_counter | select_queue;
  assign unmapped        = ~crossed & ~select_id & ~select_status & ~select_config & ~select_scratch;

  // Access in hand
  // A crossed access is answered when the acknowledge arrives. The
  // acknowledge of an earlier access is always low by then, because the
  // core side drops it one clk cycle after the request falls.
  assign write_held     = have_address & have_data;
  assign access_held    = write_held | have_read;
  assign respond        = access_held & (~crossed | acknowledge);
  assign write_response = respond & ~have_read;
  assign read_response  = respond & have_read;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      request <= 1'b0;
    end else begin
      request <= access_held & crossed & ~acknowledge;
    end
  end

  // Ready pulses
  // Each ready is high for one cycle after its valid is seen, so the
  // transfer takes place in that cycle. Nothing is taken while a response
  // waits or while the core side still finishes an access that a control
  // reset cut off.
  assign open       = ~csr_bvalid & ~csr_rvalid & ~core_busy;
  assign write_open = open & ~have_read & ~csr_arready;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      csr_awready <= write_open & ~have_address & ~csr_awready & csr_awvalid;
      csr_wready  <= write_open & ~have_data & ~csr_wready & csr_wvalid;
      csr_arready <= open & ~have_read & ~have_address & ~have_data & ~csr_awready & ~csr_wready
                     & ~csr_arready & ~csr_awvalid & ~csr_wvalid & csr_arvalid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      have_address <= 1'b0;
      have_data    <= 1'b0;
      have_read    <= 1'b0;
    end else if (respond) begin
      have_address <= 1'b0;
      have_data    <= 1'b0;
      have_read    <= 1'b0;
    end else begin
      have_address <= have_address | (csr_awvalid & csr_awready);
      have_data    <= have_data | (csr_wvalid & csr_wready);
      have_read    <= have_read | (csr_arvalid & csr_arready);
    end
  end

  // Address and data
  // These flops have no reset, so an access that the core side is still
  // carrying out across a control reset keeps its operands.
  vrx_clock_gate u_address_gate (
    .clk         (ctl_clk),
    .enable      (csr_awready | csr_arready),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    held_address <= csr_arready ? csr_araddr[15:2] : csr_awaddr[15:2];
    write        <= ~csr_arready;
  end

  assign address = held_address[13:2];

  vrx_clock_gate u_data_gate (
    .clk         (ctl_clk),
    .enable      (csr_wready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= csr_wdata;
    strobe     <= csr_wstrb;
  end

  // Local registers
  always_ff @(posedge ctl_clk) begin
    ready_status <= init_done;
  end

  assign scratch_write = write_response & select_scratch;

  vrx_clock_gate u_scratch_gate (
    .clk         (ctl_clk),
    .enable      (scratch_write | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (ctl_reset) begin
      scratch <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          scratch[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
    end
  end

  always_comb begin
    local_read_data = '0;
    if (select_id) begin
      local_read_data = ID_VALUE;
    end
    if (select_status) begin
      local_read_data[0] = ready_status;
    end
    if (select_config) begin
      local_read_data[4:0] = 5'(CACHE_ENTRIES);
    end
    if (select_scratch) begin
      local_read_data = scratch;
    end
  end

  assign response_data = crossed ? core_read_data : local_read_data;

  // B channel port register
  vrx_clock_gate u_write_port_gate (
    .clk         (ctl_clk),
    .enable      (csr_bready | ~csr_bvalid | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (write_port_clk)
  );

  always_ff @(posedge write_port_clk) begin
    if (ctl_reset) begin
      csr_bvalid <= 1'b0;
    end else begin
      csr_bvalid <= write_response;
    end
    write_error <= write_response & unmapped;
  end

  assign csr_bresp = {write_error, 1'b0};

  // R channel port register
  vrx_clock_gate u_read_port_gate (
    .clk         (ctl_clk),
    .enable      (csr_rready | ~csr_rvalid | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (read_port_clk)
  );

  always_ff @(posedge read_port_clk) begin
    if (ctl_reset) begin
      csr_rvalid <= 1'b0;
    end else begin
      csr_rvalid <= read_response;
    end
    read_error <= read_response & unmapped;
    csr_rdata  <= response_data;
  end

  assign csr_rresp = {read_error, 1'b0};

endmodule
