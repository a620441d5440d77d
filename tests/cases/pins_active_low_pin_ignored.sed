/^  assign irq = /s/) ^ irq_active_low;/);/
