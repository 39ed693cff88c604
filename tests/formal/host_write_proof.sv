// Coefficient store host write proof
module host_write_proof (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         coefficient_request,
  input  logic         coefficient_write,
  input  logic [12:0]  coefficient_index,
  input  logic [31:0]  coefficient_write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_frequency
);

  logic frozen_done;
  logic mutant_done;
  logic [31:0] frozen_read_data;
  logic [31:0] mutant_read_data;
  logic [767:0] frozen_coefficients;
  logic [767:0] mutant_coefficients;

  coefficient_store u_frozen (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .coefficient_request(coefficient_request),
    .coefficient_write(coefficient_write),
    .coefficient_index(coefficient_index),
    .coefficient_write_data(coefficient_write_data),
    .coefficient_done(frozen_done),
    .coefficient_read_data(frozen_read_data),
    .read_enable(read_enable),
    .read_frequency(read_frequency),
    .coefficients(frozen_coefficients)
  );

  coefficient_store_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .coefficient_request(coefficient_request),
    .coefficient_write(coefficient_write),
    .coefficient_index(coefficient_index),
    .coefficient_write_data(coefficient_write_data),
    .coefficient_done(mutant_done),
    .coefficient_read_data(mutant_read_data),
    .read_enable(read_enable),
    .read_frequency(read_frequency),
    .coefficients(mutant_coefficients)
  );

  // Same SRAM read data in both copies, which holds while their SRAM pins agree
  always_comb begin
    assume (u_frozen.sram_read_data == u_mutant.sram_read_data);
  end

  // Outputs and SRAM pins
  always_comb begin
    done_equal: assert (frozen_done == mutant_done);
    read_data_equal: assert (frozen_read_data == mutant_read_data);
    coefficients_equal: assert (frozen_coefficients == mutant_coefficients);
    chip_enable_equal: assert (u_frozen.sram_chip_enable == u_mutant.sram_chip_enable);
    write_enable_equal: assert (u_frozen.sram_write_enable == u_mutant.sram_write_enable);
    address_equal: assert (u_frozen.sram_address == u_mutant.sram_address);
    write_data_equal: assert (u_frozen.sram_write_data == u_mutant.sram_write_data);
  end

endmodule

// SRAM left open for a free read value
(* blackbox *)
module coefficient_sram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

endmodule
