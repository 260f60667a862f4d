module ssu_apb (
  input  logic             pclk,
  input  logic             presetn,
  input  logic             clk,
  input  logic             rst_n,

  // bus
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // slices
  output logic             cfg_valid,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [27:0]      cfg_wdata,
  input  logic             cfg_rvalid,
  input  logic [27:0]      cfg_rdata,
  output logic             cfg_invalidate,
  input  logic             cfg_busy,
  input  logic             cfg_idle,
  output logic             slice_idle,

  // shared cache and memory test
  output logic [39:8]      atlas_base,
  output logic             cache_invalidate,
  input  logic             cache_invalidate_busy,
  input  logic             axi_error,
  input  logic             mbist_active,
  input  logic             mbist_running,
  input  logic             mbist_invalidate,
  input  logic             mbist_descriptors_lost,
  output logic             invalidate_busy
);

  logic        apb_running;
  logic        request_toggle;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_data;
  logic        core_running;
  logic        ack_toggle;
  logic [31:0] response_data;
  logic        response_error;

  ssu_apb_slave u_slave (
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .apb_running(apb_running),
    .request_toggle(request_toggle),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .core_running(core_running),
    .ack_toggle(ack_toggle),
    .response_data(response_data),
    .response_error(response_error)
  );

  ssu_apb_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .apb_running(apb_running),
    .request_toggle(request_toggle),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .core_running(core_running),
    .ack_toggle(ack_toggle),
    .response_data(response_data),
    .response_error(response_error),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_invalidate(cfg_invalidate),
    .cfg_busy(cfg_busy),
    .cfg_idle(cfg_idle),
    .slice_idle(slice_idle),
    .atlas_base(atlas_base),
    .cache_invalidate(cache_invalidate),
    .cache_invalidate_busy(cache_invalidate_busy),
    .axi_error(axi_error),
    .mbist_active(mbist_active),
    .mbist_running(mbist_running),
    .mbist_invalidate(mbist_invalidate),
    .mbist_descriptors_lost(mbist_descriptors_lost),
    .invalidate_busy(invalidate_busy)
  );

endmodule
