# ECO CHECKS
