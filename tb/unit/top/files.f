+incdir+rtl/include
rtl/macros/fakeram7_128x64.v
rtl/macros/fakeram7_64x256.v
rtl/macros/fakeram_256x64.v
rtl/common/fec_ram_128x64.v
rtl/common/fec_ram_64x256.v
rtl/common/fec_ram_256x64.v
rtl/common/fec_clock_gate.v
rtl/common/fec_sync_bit.v
rtl/common/fec_reset_sync.v
rtl/staging/fec_staging_port.v
rtl/staging/fec_staging_group.v
rtl/staging/fec_staging_ring.v
rtl/staging/fec_staging.v
rtl/top/fec_time_base.v
rtl/top/fec_counters.v
rtl/top/fec_top_ring.v
rtl/top/gavial_fec.v
tb/unit/top/tb_top.sv
