# file: rtl/ogu_slice_regs.sv
# run: +test=busy_poll
# expect: cells differ from the model
# Take staged writes until the request rises, so that one can land after the load has copied the registers
s/assign config_busy = needs_config_sync | config_req | config_ack_sync;/assign config_busy = config_req | config_ack_sync;/
