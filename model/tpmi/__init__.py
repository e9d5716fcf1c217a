"""Faience-TPMI reference model"""
