module llr_pool_regs (
  input  logic clock,
  input  logic reset_n,
  input  logic reg_valid,
  input  logic [7:0] reg_addr,
  input  logic reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,
  output logic [1:0] reg_status,
  input  logic [llr_pkg::VC_COUNT-1:0][llr_pkg::CREDIT_BITS-1:0] free,
  output logic [7:0] loan_limit
);

  import llr_pkg::*;

  logic free_select;
  logic [VC_BITS-1:0] free_vc;

  assign free_select = reg_addr >= REG_POOL_FREE_BASE && reg_addr < REG_POOL_FREE_BASE + 8'(VC_COUNT);
  assign free_vc = VC_BITS'(reg_addr - REG_POOL_FREE_BASE);

  // read
  always_comb begin
    reg_rdata = '0;
    reg_status = RING_OK;
    if (reg_addr == REG_POOL_ID) begin
      reg_rdata[7:0] = 8'(VC_COUNT);
      reg_rdata[15:8] = DESIGN_VERSION;
      reg_rdata[23:16] = 8'(POOL_CREDITS);
    end else if (reg_addr == REG_POOL_CONTROL) begin
      reg_rdata[7:0] = loan_limit;
    end else if (free_select) begin
      reg_rdata[CREDIT_BITS-1:0] = free[free_vc];
    end else begin
      reg_status = RING_NO_REGISTER;
    end
  end

  // write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loan_limit <= LOAN_LIMIT_RESET;
    end else if (reg_valid && reg_write && reg_addr == REG_POOL_CONTROL) begin
      loan_limit <= reg_wdata[7:0];
    end
  end

endmodule
