# captured[13] and captured[15] of background bank 0 change places in their
# scan chain, which runs captured[5], [13], [15], [9] and becomes captured[5],
# [15], [13], [9]. Only the scan inputs move, so functional mode is unchanged.
reconnect {background.banks\[0\].memory.captured\[15\]$_DFF_P_} SCD {background.banks\[0\].memory.captured\[5\]}
reconnect {background.banks\[0\].memory.captured\[13\]$_DFF_P_} SCD {background.banks\[0\].memory.captured\[15\]}
reconnect {background.banks\[0\].memory.captured\[9\]$_DFF_P_} SCD {background.banks\[0\].memory.captured\[13\]}
