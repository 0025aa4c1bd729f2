# the top's power with acquisition stopped, for the idle share of the specification's power budget
include = "signoff/adare_tcf.toml"
name = "adare_tcf_idle"

[power]
workload = "test=idle"
