# Sign-off of the DMA engine; $config picks full or reduced, $variant the routed variant
include = "signoff/dma_engine.limits.toml"
name = "dma_engine-$config-$variant"
design = "tests/cases/dma_engine/design.json"

[vars]
config = "full"
variant = "stock"
results = "build/flow/dma_engine_$config/results/asap7/dma_engine_$config"
odb = "$results/$variant/6_final.odb"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$odb"
gds = "$results/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/dma_engine/sdc/func.sdc"]

[[mode]]
name = "single"
sdc = ["tests/cases/dma_engine/sdc/single.sdc"]

[[macro]]
name = "fakeram7_128x64"
# The kit gives this SRAM as a black box only, so sign-off simulates the bench's own model of it
model = "tests/cases/dma_engine/bench/fakeram7_128x64.sv"

# Sign-off's power takes one workload in one mode; the judging measures both modes from their own workloads
[power]
workload = "test=workload +bus_period_ns=0.88 +mem_period_ns=0.88"
mode = "func"
