# Bad input for the latency report: a bench log cut off before its summary lines
/^query .*: read to buffer write/,$d
