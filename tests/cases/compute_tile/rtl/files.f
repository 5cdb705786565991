tests/cases/compute_tile/rtl/reset_stage.sv
tests/cases/compute_tile/rtl/reset_sync.sv
tests/cases/compute_tile/rtl/bit_sync.sv
tests/cases/compute_tile/rtl/release_delay.sv
tests/cases/compute_tile/rtl/reset_copy.sv
tests/cases/compute_tile/rtl/reset_distribution.sv
tests/cases/compute_tile/rtl/parameter_register.sv
tests/cases/compute_tile/rtl/result_register.sv
tests/cases/compute_tile/rtl/bank_read_register.sv
tests/cases/compute_tile/rtl/memory_bank.sv
tests/cases/compute_tile/rtl/bank_access.sv
tests/cases/compute_tile/rtl/mac_operands.sv
tests/cases/compute_tile/rtl/mac_product.sv
tests/cases/compute_tile/rtl/mac_accumulator.sv
tests/cases/compute_tile/rtl/mac.sv
tests/cases/compute_tile/rtl/mac_row.sv
tests/cases/compute_tile/rtl/mac_array.sv
tests/cases/compute_tile/rtl/core_sequencer.sv
tests/cases/compute_tile/rtl/host_layer_masks.sv
tests/cases/compute_tile/rtl/host_layer_geometry.sv
tests/cases/compute_tile/rtl/host_control.sv
tests/cases/compute_tile/rtl/host_bank_command.sv
tests/cases/compute_tile/rtl/host_bank_data.sv
tests/cases/compute_tile/rtl/host_bank_read.sv
tests/cases/compute_tile/rtl/status_counter.sv
tests/cases/compute_tile/rtl/host_interface.sv
tests/cases/compute_tile/rtl/compute_tile.sv
