# The interrupt register of the configuration block is never assigned, so cfg_irq is left undriven.
/^ *cfg_irq <= /d
