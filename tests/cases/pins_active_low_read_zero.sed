/IRQ_ENABLE_ADDRESS: read_value/s/irq_active_low, 1'b0, irq_enable/1'b0, 1'b0, irq_enable/
