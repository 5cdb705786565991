tests/cases/reset_terms/rtl/reset_sync.sv
tests/cases/reset_terms/rtl/bit_sync.sv
tests/cases/reset_terms/rtl/load_register.sv
tests/cases/reset_terms/rtl/reset_register.sv
tests/cases/reset_terms/rtl/reset_terms_case.sv
