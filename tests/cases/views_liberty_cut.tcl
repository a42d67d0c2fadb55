# Typical model cut short

set views(_tt_025C_1v80.lib) [string range $views(_tt_025C_1v80.lib) 0 end-2000]
