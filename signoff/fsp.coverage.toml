# Coverage exclusions of fsp: branches that no input can reach

[[coverage.exclude]]
module = "fsp_bist"
text = ["default: begin"]
reason = "the sequencer's seven states take seven of the eight codes, and the default only returns an unused code to IDLE"

[[coverage.exclude]]
module = "fsp_lane_egress"
text = ["default: begin"]
reason = "the count walk's five states take five of the eight codes, and its default only returns an unused code to C_IDLE. The same text also matches the send walk's default, which holds E_SENT and is reached."

[[coverage.exclude]]
module = "fsp_lane_egress"
text = ["if (count_chase && !ep_gnt) begin", "if (send_chase && !ep_gnt) begin"]
reason = "no then arm is taken, because the walks start after the linker's last point-store write and after the simplifier's last contour, so the point store grants every egress request"

[[coverage.exclude]]
module = "fsp_simplifier"
text = ["default: begin"]
reason = "the fifteen states take fifteen of the sixteen codes, and the default only returns the unused code to S_IDLE"

[[coverage.exclude]]
module = "fsp_simplifier"
text = ["if (push_ring) begin"]
reason = "the else arm is never taken, because a ring's last vertex is never the farthest from v0 (the vertex before it lies straight above it), so the first split always pushes a segment"

[[coverage.exclude]]
module = "fsp_simplifier"
text = ["if (best_found) begin"]
reason = "the else arm is never taken, because every ring has at least four vertices and the ring walk always finds a farthest vertex"

[[coverage.exclude]]
module = "fsp_simplifier"
text = ["if (segment_a_next == segment_b_addr) begin"]
reason = "the then arm is never taken, because only the first split can start a segment without an interior vertex, which needs v1 to be the farthest from v0, but v1 lies straight above v0 and the vertex after v1 is farther"

[[coverage.exclude]]
module = "fsp_simplifier_measure"
text = ["scale <= (dot == 0) ? 24'd1 : dot[23:0];"]
reason = "the zero arm is never taken, because a segment's ends never meet (a split vertex is kept only at a nonzero distance from both ends of its segment, and the first split's vertex lies away from v0)"
