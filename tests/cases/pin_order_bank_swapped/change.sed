/^ *- req_data\[[01]\] + NET req_data\[[01]\] /{
s/req_data\[0\]/req_data[swap]/g
s/req_data\[1\]/req_data[0]/g
s/req_data\[swap\]/req_data[1]/g
}
