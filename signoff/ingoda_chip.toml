include = ["signoff/ingoda_chip.limits.toml", "signoff/ingoda_chip.common.toml"]
design = "designs/ingoda_chip.json"
patience = 3

[files]
synth = "build/ingoda_chip/results/ihp-sg13g2/ingoda_chip/base/1_2_yosys.v"
odb = "build/ingoda_chip/results/ihp-sg13g2/ingoda_chip/base/6_final.odb"
gds = "build/ingoda_chip/results/ihp-sg13g2/ingoda_chip/base/ingoda_chip.gds"
