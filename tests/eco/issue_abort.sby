[tasks]
proof
ungated

[options]
mode prove
depth 20

[engines]
smtbmc yices

[script]
read_slang wr_fft_operation.sv wr_fft_address.sv wr_fft_issue.sv issue_abort_props.sv --top issue_abort_props
prep -top issue_abort_props

[files]
build/revb/rtl/wr_fft_operation.sv
build/revb/rtl/wr_fft_address.sv
proof: build/revb/rtl/wr_fft_issue.sv
ungated: build/revb/issue_abort/ungated_rtl/wr_fft_issue.sv
tests/eco/issue_abort_props.sv
