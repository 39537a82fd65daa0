# Band merge engine host software
__version__ = "2.1.0"
