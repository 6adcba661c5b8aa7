+incdir+rtl/include
rtl/macros/fakeram7_64x256.v
rtl/common/fec_ram_64x256.v
rtl/slice/fec_syndrome_evaluate.v
rtl/slice/fec_syndrome_step.v
rtl/slice/fec_slot_queue.v
rtl/slice/fec_delimiter.v
rtl/slice/fec_aligner.v
rtl/slice/fec_transcoder.v
rtl/slice/fec_syndrome.v
rtl/slice/fec_shortened.v
rtl/slice/fec_receive.v
tb/unit/receive/tb_fec_receive.sv
