# Digests of the release 1.0 top, written by make released-top-digests from its build
97564764fe22c453c07c4d8d9ad85d67d358454d29712252efd4215842c15fa0  final.odb
58f679e57fdc6f12e05d7e40e37dca627854c697370cc1d60e17e4fac27cc106  final.def
6d6d7562527a2acc763dffd983027fcf3334947249bb34102c5501f9c782ee6e  final.v
f18c61d5b7c50f270610373a83f7743017cfc4360f69045630e3efa78fa05571  final.spef
