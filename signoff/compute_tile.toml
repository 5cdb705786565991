# Sign-off of the compute tile; $config picks full, reduced or plus, $variant the routed variant
include = "signoff/compute_tile.limits.toml"
name = "compute_tile-$config-$variant"
design = "tests/cases/compute_tile/design.json"

[vars]
config = "full"
variant = "stock"
results = "build/flow/compute_tile_$config/results/asap7/compute_tile_$config"
odb = "$results/$variant/6_final.odb"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$odb"
gds = "$results/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/compute_tile/sdc/func.sdc"]

[[mode]]
name = "host"
sdc = ["tests/cases/compute_tile/sdc/host.sdc"]

[[macro]]
name = "fakeram7_256x32"

# Sign-off's power takes one workload in one mode; flow/judge.sh measures both modes from their own workloads
[power]
workload = "test=workload +host_period_ns=0.855"
mode = "func"
