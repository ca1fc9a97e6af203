# Release 1.1 routed layout (fill.def of make gds at dbeb6e1), written by eco/start_digest.py
cells 183612 nets 40217 sha256 6525e26e468a82336ed3554b1b2a064ad9039d3381f25900ce9268ef8c03433b
