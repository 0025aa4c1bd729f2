# the partition's power with acquisition stopped, for the idle share of the specification's power budget
include = "signoff/tcf_partition.toml"
name = "tcf_partition_idle"

[power]
workload = "test=idle"
