#!/usr/bin/env python3
# Import check of every module and both hardware transports
import importlib
import os
import pkgutil
import sys

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, HOST)

failures = []

# import every module of the package
import rme_host  # noqa: E402

names = sorted(module.name for module in pkgutil.iter_modules(rme_host.__path__, "rme_host."))
for name in names:
    # the entry module runs the tool when imported, so it is only compiled
    if name == "rme_host.__main__":
        compile(open(os.path.join(HOST, "rme_host", "__main__.py")).read(), "__main__.py", "exec")
        print(f"import-check: {name} compiled")
        continue
    try:
        importlib.import_module(name)
        print(f"import-check: {name}")
    except Exception as error:
        failures.append(f"{name}: {type(error).__name__}: {error}")

# check the pyftdi names that Ft232hStream uses
try:
    from pyftdi.ftdi import Ftdi
    import pyftdi

    used = ["open_from_url", "set_bitmode", "set_latency_timer", "set_flowctrl", "read_data_set_chunksize",
            "write_data_set_chunksize", "purge_buffers", "read_data_bytes", "write_data", "close"]
    missing = [name for name in used if not hasattr(Ftdi, name)]
    missing += [f"BitMode.{mode}" for mode in ("RESET", "SYNCFF") if not hasattr(Ftdi.BitMode, mode)]
    if missing:
        failures.append(f"pyftdi {pyftdi.__version__} lacks {', '.join(missing)}")
    else:
        print(f"import-check: pyftdi {pyftdi.__version__} has every name that Ft232hStream uses")
except ImportError as error:
    failures.append(f"pyftdi: {error}")

# open the FT232H transport, which must get as far as looking for the device
from rme_host.transport import Ft232hStream, RawSocketLink, TransportError  # noqa: E402

try:
    Ft232hStream("ftdi://ftdi:232h/1").close()
    print("import-check: an FT232H is attached and opened")
except TransportError as error:
    failures.append(f"Ft232hStream: {error}")
except Exception as error:
    # Only pyftdi's own error for a missing device shows that pyusb found its libusb backend.
    if type(error).__name__ == "UsbToolsError":
        print(f"import-check: Ft232hStream reached the device search ({error})")
    else:
        failures.append(f"Ft232hStream: {type(error).__name__}: {error}")

# open a raw socket on the loopback interface
try:
    link = RawSocketLink("lo")
    print(f"import-check: RawSocketLink opened on lo, address {link.mac.hex(':')}")
    link.close()
except OSError as error:
    failures.append(f"RawSocketLink on lo: {error}")

for failure in failures:
    print(f"  error: {failure}")
if failures:
    print("FAIL import-check")
    sys.exit(1)
print(f"PASS import-check: {len(names)} modules")
