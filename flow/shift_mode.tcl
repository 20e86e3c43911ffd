# Shift mode is timed beside func once the tree stands, so that hold repair covers the scan
# paths. Its scenes come before its constraints, because the tester budgets count from the
# mean clock arrival in each scene.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LAYOUT_SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(LAYOUT_FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
