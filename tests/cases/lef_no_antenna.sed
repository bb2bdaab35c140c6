# The hand-off LEF with the antenna values of vf_data[0] taken out
/^  PIN vf_data\[0\]$/,/^  END vf_data\[0\]$/{
/ANTENNA/d
}
