tests/cases/dma_engine/rtl/reset_stage.sv
tests/cases/dma_engine/rtl/reset_sync.sv
tests/cases/dma_engine/rtl/bit_sync.sv
tests/cases/dma_engine/rtl/release_delay.sv
tests/cases/dma_engine/rtl/gray_sync.sv
tests/cases/dma_engine/rtl/reset_copy.sv
tests/cases/dma_engine/rtl/reset_edge_copy.sv
tests/cases/dma_engine/rtl/reset_distribution.sv
tests/cases/dma_engine/rtl/load_register.sv
tests/cases/dma_engine/rtl/reset_register.sv
tests/cases/dma_engine/rtl/held_register.sv
tests/cases/dma_engine/rtl/round_robin.sv
tests/cases/dma_engine/rtl/fifo_write_side.sv
tests/cases/dma_engine/rtl/fifo_read_side.sv
tests/cases/dma_engine/rtl/async_fifo.sv
tests/cases/dma_engine/rtl/stage_register.sv
tests/cases/dma_engine/rtl/bus_link.sv
tests/cases/dma_engine/rtl/mem_link.sv
tests/cases/dma_engine/rtl/shadows.sv
tests/cases/dma_engine/rtl/queue_access.sv
tests/cases/dma_engine/rtl/descriptor_bank.sv
tests/cases/dma_engine/rtl/address_generator.sv
tests/cases/dma_engine/rtl/channel_counter.sv
tests/cases/dma_engine/rtl/dma_channel.sv
tests/cases/dma_engine/rtl/channel_engines.sv
tests/cases/dma_engine/rtl/arbiter.sv
tests/cases/dma_engine/rtl/buffer_half.sv
tests/cases/dma_engine/rtl/read_queue.sv
tests/cases/dma_engine/rtl/bus_master.sv
tests/cases/dma_engine/rtl/timeout.sv
tests/cases/dma_engine/rtl/port_accept.sv
tests/cases/dma_engine/rtl/register_port.sv
tests/cases/dma_engine/rtl/dma_engine.sv
