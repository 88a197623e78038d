source flow/setup.tcl
read_db $build_dir/2_floorplan.odb
read_sdc flow/sdc/func.sdc

# SCAN FLOPS
# Flops are swapped before the power grid exists, because scan_replace fails on a database with one.
source flow/dft.tcl
report_dft_config
scan_replace

write_db $build_dir/3_scan.odb
