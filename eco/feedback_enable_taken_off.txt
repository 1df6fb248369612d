{issue_payload\[32\]}
