include = "signoff/dss_top.limits.toml"
design = "designs/dss_top.json"

[files]
synth = "build/top/results/ihp-sg13g2/dss_top/base/1_2_yosys.v"
def = "build/top/results/ihp-sg13g2/dss_top/base/6_final.def"
gds = "build/top/results/ihp-sg13g2/dss_top/base/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dss_site"
lef = "build/site/abstract/dss_site.lef"
gds = "build/site/results/ihp-sg13g2/dss_site/base/6_final.gds"
lib = { slow = "build/site/abstract/dss_site_slow.lib", fast = "build/site/abstract/dss_site_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dss_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/dss_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }
