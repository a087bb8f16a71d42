include = "signoff/nozzle_monitor.limits.toml"

# The recovered implementation of revision A's function: every limit and goal of
# revision A, and these bounds on the figures that the recovery lowers. Revision A
# reads power_mw 323.6 and cell_area_um2 1,048,760 (release 1.1).

[[goal]]
figure = "power_mw"
max = 310.0                        # the release workload at tt; 14 mW (9%) off the 156 mW that is not the macros'

[[goal]]
figure = "cell_area_um2"
max = 1000000                      # 4.6% below revision A; scan, tree and repair added 0.197 mm2 to 0.852 mm2 of synthesized cells
